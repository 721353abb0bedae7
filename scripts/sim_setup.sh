#-------------------------------------------------------------------------------
# sim_setup.sh : kit models and helpers for the Icarus checks
#-------------------------------------------------------------------------------

CELL_VERILOG=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

CELL_MODELS=("$CELL_VERILOG/primitives.v" "$CELL_VERILOG/sky130_fd_sc_hd.v")
CELL_DEFINES=(-DFUNCTIONAL -DUNIT_DELAY=#1)

SIM_TIMEOUT=${SIM_TIMEOUT:-900}

error() {
  echo "ERROR: $*"
  exit 2
}

# Icarus takes the kit SRAM model's memory, which is indexed ahead of its
# declaration, for a scope and stops. The run-time copy declares it first and
# prints no accesses.
write_sram_model() {
  local model=$1
  [[ -f $SRAM_VERILOG ]] || error "no SRAM model at $SRAM_VERILOG"
  awk '/^reg \[DATA_WIDTH-1:0\] +mem / { next }
       { print }
       /^ *parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
    "$SRAM_VERILOG" | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$model"
  [[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$model") -eq 1 ]] || error "SRAM model changed, memory not moved"
  grep -q 'parameter VERBOSE = 0' "$model" || error "SRAM model changed, messages not turned off"
}

# A run passes only when the bench reached its summary line with no failure.
verdict() {
  local name=$1 log=$2
  grep -q "^$name: [0-9]* failures" "$log" || error "$name stopped before its verdict, see $log"
  grep "^FAIL:" "$log" | head -20 || true
  grep "^$name: [0-9]* failures" "$log"
  grep -q "^$name: 0 failures" "$log"
}
