#-------------------------------------------------------------------------------
# handoff_spef_dropped_net.awk : slow parasitics without the out_data[0] net
#-------------------------------------------------------------------------------

# The name map gives the net's index, and its D_NET section is left out.
$1 ~ /^\*[0-9]+$/ && $2 == "out_data[0]" {
  index_name = $1
}

$1 == "*D_NET" && $2 == index_name {
  skip = 1
}

!skip { print }

skip && $1 == "*END" {
  skip = 0
}
