//------------------------------------------------------------------------------
// evb_stamper.sv : voxel number and time of flight of an event
//------------------------------------------------------------------------------

module evb_stamper (
  input  logic        stage_clock,
  input  logic [6:0]  wire_channel,
  input  logic [22:0] wire_tof,
  input  logic [6:0]  grid_channel,
  input  logic [7:0]  grid_count,
  input  logic [20:0] module_base,
  output logic [22:0] tof,
  output logic [20:0] voxel
);

  // The largest offset, 127 * 255 + 127 = 32512, fits in 15 bits.
  logic [14:0] voxel_offset;

  //----------------------------------------------------------------------------
  // Stage A: multiply and accumulate
  //----------------------------------------------------------------------------

  always_ff @(posedge stage_clock) begin
    voxel_offset <= 15'(wire_channel) * 15'(grid_count) + 15'(grid_channel);
    tof          <= wire_tof;
  end

  //----------------------------------------------------------------------------
  // Stage B: module base
  //----------------------------------------------------------------------------

  assign voxel = module_base + 21'(voxel_offset);

endmodule
