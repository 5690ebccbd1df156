// Isolation of the data ports

module fru_isolation
  import fru_pkg::*;
#(
  parameter int EAST_COPIES = 16
) (
  input  logic                   iso_west,
  input  logic [EAST_COPIES-1:0] iso_east,
  input  logic                   scan_mode,

  // West
  input  logic                   ingress_valid,
  output logic                   core_ingress_valid,
  input  logic                   core_ingress_ready,
  output logic                   ingress_ready,

  // East
  input  logic                   core_egress_valid,
  input  logic [FLIT_W-1:0]      core_egress_data,
  output logic                   egress_valid,
  output logic [FLIT_W-1:0]      egress_data
);

  localparam int GROUP_W = FLIT_W / EAST_COPIES;

  logic                   isolate_west;
  logic [EAST_COPIES-1:0] isolate_east;

  assign isolate_west = iso_west | scan_mode;
  assign isolate_east = iso_east | {EAST_COPIES{scan_mode}};

  // Block the ingress handshake on both sides
  assign core_ingress_valid = ingress_valid & ~isolate_west;
  assign ingress_ready = core_ingress_ready & ~isolate_west;

  // Hold the egress at its reset value, one copy of the control per group of outputs
  assign egress_valid = core_egress_valid & ~isolate_east[0];

  for (genvar group = 0; group < EAST_COPIES; group++) begin : g_east
    assign egress_data[group*GROUP_W +: GROUP_W] = core_egress_data[group*GROUP_W +: GROUP_W] & {GROUP_W{~isolate_east[group]}};
  end

endmodule
