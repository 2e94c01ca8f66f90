// Carries a value down the pipeline in registers that each load once per box, placed so
// that the value is reloaded at most BOX_II cycles apart and the last load happens in cycle
// TARGET_CYCLE - 1. The source is written in cycle SOURCE_CYCLE.
module obc_tile_relay
  import obc_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int SOURCE_CYCLE = 0,
  parameter int TARGET_CYCLE = 2
) (
  input  logic                    clk,
  input  logic [TILE_LATENCY:0]   stage_valid,
  input  logic [WIDTH-1:0]        source,
  output logic [WIDTH-1:0]        target
);

  localparam int LOADS = (TARGET_CYCLE - 1 - SOURCE_CYCLE + BOX_II - 1) / BOX_II;

  logic [WIDTH-1:0] value_q [LOADS];

  for (genvar h = 0; h < LOADS; h++) begin : g_load
    localparam int CYCLE = TARGET_CYCLE - 1 - (LOADS - 1 - h) * BOX_II;

    if (h == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (stage_valid[CYCLE]) value_q[h] <= source;
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (stage_valid[CYCLE]) value_q[h] <= value_q[h-1];
      end
    end
  end

  assign target = value_q[LOADS-1];

endmodule
