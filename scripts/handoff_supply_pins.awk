#-------------------------------------------------------------------------------
# handoff_supply_pins.awk : timing model supply ports as pg_pin groups
#-------------------------------------------------------------------------------

/^ *nom_voltage *:/ {
  print
  voltage = $0
  sub(/^[^:]*: */, "", voltage)
  sub(/ *;.*$/, "", voltage)
  print "  voltage_map (VPWR, " voltage ");"
  print "  voltage_map (VGND, 0.0);"
  next
}

/^ *pin\("(VPWR|VGND)"\) *\{/ {
  name = ($0 ~ /VPWR/) ? "VPWR" : "VGND"
  print "    pg_pin(\"" name "\") {"
  print "      voltage_name : " name ";"
  print "      pg_type : " (name == "VPWR" ? "primary_power" : "primary_ground") ";"
  print "    }"
  skip = 1
  next
}

skip {
  if ($0 ~ /^ *\} *$/) {
    skip = 0
  }
  next
}

{ print }
