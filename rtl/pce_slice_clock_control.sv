// Root clock gates of the slices at the spine. A gate opens in the cycle after the
// broadcast register or the write engine sends its slice's column a key, a load or a
// commit, when the column register passes it on, and stays open for the slice's pipeline
// length after it, until the slice's verdict register has been cleared again. The core reset counts as
// activity, so the gates are open while it is asserted and for the same length
// after the slices first sample it released.
module pce_slice_clock_control
  import pce_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic lookup_valid,
  input  logic [SLICES-1:0] wr_load,
  input  logic [SLICES-1:0] wr_commit,

  output logic [SLICES-1:0] slice_clk
);

  // edges after the broadcast register sends a key until the slice's verdict register is cleared
  localparam int HOLD_EDGES = COLUMN_STAGES + SLICE_LATENCY + 1;
  localparam int HOLD_BITS = $clog2(HOLD_EDGES + 1);

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic activity;
    logic enable_q;
    logic [HOLD_BITS-1:0] hold_q;

    assign activity = !core_rst_n || lookup_valid || wr_load[slice] || wr_commit[slice];

    // The reset loads the counter, so it needs no reset of its own.
    always_ff @(posedge clk) begin
      if (activity) begin
        hold_q <= HOLD_BITS'(HOLD_EDGES);
      end else if (hold_q != '0) begin
        hold_q <= hold_q - 1'b1;
      end
    end

    // The enable is registered, as the key and the write are by the column register on their way
    // to the slice, so the gate still opens at the edge at which the slice takes them. The gate is
    // clocked a slice insertion delay ahead of the spine's registers, and its enable path from
    // them would otherwise lose that much.
    always_ff @(posedge clk) begin
      enable_q <= activity || hold_q != '0;
    end

    pce_clock_gate u_gate (
      .clk,
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(slice_clk[slice])
    );
  end

endmodule
