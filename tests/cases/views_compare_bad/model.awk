# The functional model at SS with the setup of vd_valid 200 ps longer at every slew, and the hold of
# trig_valid left out. Each timing group is held until it closes, then written changed, unchanged or not at all.
function later(line,    count, values, position, shifted) {
  if (!match(line, /"[^"]*"/)) return line
  count = split(substr(line, RSTART + 1, RLENGTH - 2), values, ",")
  shifted = ""
  for (position = 1; position <= count; position++)
    shifted = shifted (position > 1 ? "," : "") sprintf("%.2f", values[position] + 200)
  return substr(line, 1, RSTART) shifted substr(line, RSTART + RLENGTH - 1)
}

/^    pin\("/ { pin = $0 }

/^      timing\(\) \{/ { group = $0; held = 1; next }

held {
  group = group "\n" $0
  if ($0 !~ /^      \}/) next
  held = 0
  if (pin ~ /"trig_valid"/ && group ~ /hold_rising/) next
  if (pin ~ /"vd_valid"/ && group ~ /setup_rising/) {
    count = split(group, lines, "\n")
    group = ""
    for (line = 1; line <= count; line++)
      group = group (line > 1 ? "\n" : "") (lines[line] ~ /^ (values\()?"/ ? later(lines[line]) : lines[line])
  }
  print group
  next
}

{ print }
