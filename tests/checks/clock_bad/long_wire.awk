# The extraction is given twice. The first pass chooses the clock net named *leaf* with the
# most capacitance, and the second copies the file with that net's R and C times factor.
FNR == 1 {
  pass++
  in_map = 0
}

/^\*NAME_MAP/ {
  in_map = 1
}

in_map && /^\*[^0-9]/ && !/^\*NAME_MAP/ {
  in_map = 0
}

# CHOOSE THE NET
pass == 1 && in_map && $2 ~ /^clknet_.*leaf/ {
  leaf[$1] = $2
}

pass == 1 && /^\*D_NET / && (($2 in leaf) || $2 ~ /^clknet_.*leaf/) && $3 + 0 > largest {
  largest = $3 + 0
  target = $2
}

pass == 1 {
  next
}

# COPY WITH THE NET SCALED
/^\*D_NET / {
  inside = ($2 == target)
  section = ""
  if (inside) {
    $3 = $3 * factor
    found = 1
  }
}

inside && /^\*(CAP|RES)/ {
  section = $1
}

inside && section != "" && /^[0-9]+ / {
  $NF = $NF * factor
}

/^\*END/ {
  inside = 0
}

{
  print
}

END {
  if (!found) {
    print "long_wire.awk: no clock leaf net found" > "/dev/stderr"
    exit 1
  }
  name = (target in leaf) ? leaf[target] : target
  print "PLANT " name " (" largest " pF) with its resistance and capacitance scaled by " factor > "/dev/stderr"
}
