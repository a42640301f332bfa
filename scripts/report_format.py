import fnmatch
import os
import re


class CannotRun(Exception):
    pass


def read_pending(path, prefix=""):
    """Keys of the pending list that belong to the project's own checks (no colon).

    A derivative's rows carry its name as a prefix (sbr3/targets/insertion), which is taken off.
    Rows of the released design have none.
    """
    if not path or not os.path.exists(path):
        return []
    keys = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if ":" in key:
                continue
            derivative = re.match(r"^(sbr\d+)/", key)
            if prefix:
                if key.startswith(prefix):
                    keys.append(key[len(prefix):])
            elif not derivative:
                keys.append(key)
    return keys


def pending_key(keys, key):
    for pattern in keys:
        if fnmatch.fnmatchcase(key, pattern):
            return pattern
    return None


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            cell_lines = cell if isinstance(cell, list) else [cell]
            marker = "   * - " if index == 0 else "     - "
            if len(cell_lines) == 1:
                lines.append(marker + cell_lines[0])
            else:
                lines.append(marker + "| " + cell_lines[0])
                lines.extend("       | " + text for text in cell_lines[1:])
    lines.append("")
    return lines


def read_tsv(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    header = {}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if len(fields) == 2:
                header[fields[0]] = fields[1]
            elif len(fields) > 2:
                rows.append(fields)
            else:
                raise CannotRun(f"{path} line {number} is not understood: {line.strip()}")
    return header, rows
