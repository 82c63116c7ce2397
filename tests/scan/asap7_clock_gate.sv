// Latch-based integrated clock gate of the kit (latch_posedge_precontrol), for the scan shift bench
package scan_shift_pkg;
  int gate_faults = 0;
endpackage

module asap7_clock_gate
  import scan_shift_pkg::*;
(
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latch;

  always_latch begin
    if (!clock) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clock = clock & enable_latch;

  // The bench holds scan_en high throughout, so a clock edge with the test enable low is a fault of the
  // netlist. Each gate counts once, and only the first few are named.
  logic reported = 1'b0;

  always @(posedge clock) begin
    if (test_enable !== 1'b1 && !reported) begin
      if (gate_faults < 10) begin
        $display("scan_shift clock gate %m: test enable %b at a clock edge", test_enable);
      end
      gate_faults = gate_faults + 1;
      reported = 1'b1;
    end
  end

endmodule
