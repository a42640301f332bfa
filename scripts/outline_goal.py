"""Prints the outline goal of a design: the max of the die_area_um2 goal in its limits file.

Prints 'none' where the limits set no such goal, and fails on a file that cannot be read
or on a goal without a max, so the floorplan never sizes a core to a goal it misread.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: outline_goal.py LIMITS_TOML")
    try:
        with open(sys.argv[1], "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"outline_goal.py: {sys.argv[1]}: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        print("none")
        return
    if len(goals) > 1 or "max" not in goals[0]:
        sys.exit(f"outline_goal.py: {sys.argv[1]}: expected one die_area_um2 goal with a max")
    print(float(goals[0]["max"]))


if __name__ == "__main__":
    main()
