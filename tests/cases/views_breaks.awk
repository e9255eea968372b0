# Defects for the views readback. With -v net=NAME the *D_NET section of
# that net is left out of a SPEF. With -v pin=NAME -v shift=PS the
# rise_constraint of the setup_rising group of that pin is shifted in a
# Liberty model; with -v out=NAME -v shift=PS instead, the cell_rise tables
# of the clock-to-output groups of that pin. The edit counts go to the
# standard error.

# SPEF
net != "" && /^\*NAME_MAP/ { in_map = 1 }
net != "" && in_map && $2 == net { net_id = $1 }
net != "" && /^\*D_NET / && ($2 == net || $2 == net_id) { skip = 1; removed++ }
skip {
  if ($0 ~ /^\*END/) { skip = 0; getline }
  next
}

# LIBERTY
pin != "" && index($0, "pin(\"" pin "\")") { in_pin = 1 }
in_pin && /timing_type : setup_rising;/ { in_setup = 1 }
in_setup && /rise_constraint/ { in_table = 1 }
in_table && /values\(|^ *"/ {
  rest = $0
  edited = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    edited = edited substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + shift)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = edited rest
  shifted++
  if ($0 ~ /\);/) { in_table = 0; in_setup = 0; in_pin = 0 }
}

# LIBERTY, AN OUTPUT
out != "" && index($0, "pin(\"" out "\")") { in_out = 1 }
in_out && /timing_type : rising_edge;/ { in_edge = 1 }
in_out && /^    }/ { in_out = 0; in_edge = 0 }
in_edge && /cell_rise/ { in_rise = 1 }
in_rise && /values\(|^ *"/ {
  rest = $0
  edited = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    edited = edited substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + shift)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = edited rest
  shifted_out++
  if ($0 ~ /\);/) { in_rise = 0; in_edge = 0 }
}

{ print }

END {
  if (net != "") { print "views: removed " removed + 0 " D_NET sections of " net > "/dev/stderr" }
  if (pin != "") { print "views: shifted " shifted + 0 " lines of the setup table of " pin " by " shift " ps" > "/dev/stderr" }
  if (out != "") { print "views: shifted " shifted_out + 0 " lines of the cell_rise tables of " out " by " shift " ps" > "/dev/stderr" }
  if ((net != "" && removed != 1) || (pin != "" && shifted == 0) || (out != "" && shifted_out == 0)) { exit 1 }
}
