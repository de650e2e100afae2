# Kit cell models for activity runs

# Write every file once for each Vt, with the cell names of that Vt, and
# each primitive once into primitives.v.
BEGIN {
  flavours = "R L SL"
  count = split(flavours, flavour, " ")
}

# primitives
/^primitive/ {
  name = $2
  sub(/\(.*/, "", name)
  keep = !(name in seen)
  seen[name] = 1
  inside = 1
}
inside {
  if (keep)
    print > (directory "/primitives.v")
  if (/^endprimitive/)
    inside = 0
  next
}

# Drop the cell marks and timing blocks, because Poppy writes no activity
# inside a cell so marked or timed. The delayed inputs of the timing
# checks are then driven from the pins.
/^`(end)?celldefine/ {
  next
}
/^[ \t]*specify/ {
  timing = 1
}
timing {
  if (/^[ \t]*endspecify/)
    timing = 0
  next
}
/^[ \t]*wire delayed_/ && !/__bar/ {
  line = $0
  sub(/^[ \t]*wire[ \t]*/, "", line)
  sub(/[ \t]*;.*/, "", line)
  wires = split(line, names, /[ \t]*,[ \t]*/)
  text = ""
  for (i = 1; i <= wires; i++) {
    pin = names[i]
    sub(/^delayed_/, "", pin)
    text = text (i > 1 ? "\n" : "") sprintf("\twire %s = %s;", names[i], pin)
  }
  $0 = text
}

# cells of each Vt
{
  for (i = 1; i <= count; i++) {
    line = $0
    gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour[i], line)
    print line > (directory "/cells_" flavour[i] ".v")
  }
}
