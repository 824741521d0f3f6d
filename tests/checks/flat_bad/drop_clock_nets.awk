# NAME MAP
/^\*NAME_MAP/ {
  in_map = 1
  print
  next
}

in_map && /^\*[0-9]+ / {
  if ($2 ~ /^clknet/) {
    clock[$1] = 1
  }
}

in_map && /^\*[^0-9]/ {
  in_map = 0
}

# CLOCK NETS LEFT OUT
/^\*D_NET / {
  skip = ($2 in clock) || $2 ~ /^clknet/
  dropped += skip
}

!skip {
  print
}

/^\*END/ {
  skip = 0
}

END {
  if (dropped == 0) {
    print "drop_clock_nets.awk: no clock net found" > "/dev/stderr"
    exit 1
  }
}
