# CAPACITANCE SCALING
# Ground and coupling capacitors and each net's total are multiplied by the variable capacitance.
/^\*D_NET/ {
  $3 = sprintf("%.6g", $3 * capacitance)
}

/^\*(CAP|RES|CONN|END)/ {
  section = $1
}

section == "*CAP" && /^[0-9]/ {
  $NF = sprintf("%.6g", $NF * capacitance)
}

{
  print
}
