#-------------------------------------------------------------------------------
# handoff_obstructions.awk : abstract LEF obstructions below the supply layer
#-------------------------------------------------------------------------------

# The abstract writer obstructs the whole outline on every layer in use. The
# well layers are no routing layers, and met5 carries nothing but the supply
# straps, which are pins, so their obstructions go.
/^  OBS/ {
  obstruction = 1
}

obstruction && /^  END/ {
  obstruction = 0
  skip = 0
}

obstruction && /^ *LAYER / {
  skip = ($2 ~ /^(nwell|pwell|met5)$/)
}

!(obstruction && skip) { print }
