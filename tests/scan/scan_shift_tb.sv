// Scan shift of a final netlist, checked against the chain lengths and parities of the flow's report
`timescale 1ps / 1ps

module scan_shift_tb;
  import pce_pkg::*;

`ifdef SCAN_TOP
  localparam int CHAINS = TOP_SCAN_CHAINS;
`else
  localparam int CHAINS = SLICE_SCAN_CHAINS;
`endif

  // shift timing and pattern size
  localparam int HALF_PERIOD = 5000;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_BITS = 8192;
  localparam int MIN_MATCH_BITS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic key_valid = 1'b0;
  logic [ADDR_BITS-1:0] key_src_addr = '0;
  logic [ADDR_BITS-1:0] key_dst_addr = '0;
  logic [PORT_BITS-1:0] key_src_port = '0;
  logic [PORT_BITS-1:0] key_dst_port = '0;
  logic [PROTOCOL_BITS-1:0] key_protocol = '0;
  logic [FLAGS_BITS-1:0] key_tcp_flags = '0;
  logic [DSCP_BITS-1:0] key_dscp = '0;
  logic [HANDLE_BITS-1:0] key_handle = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic verdict_valid;
  logic verdict_hit;
  logic [RANK_BITS-1:0] verdict_priority;
  logic [ACTION_BITS-1:0] verdict_action;
  logic [HANDLE_BITS-1:0] verdict_handle;
  logic reg_ack;
  logic [31:0] reg_rdata;

  pce_top dut (.*);
`else
  logic reg_clk = 1'b0;
  logic lk_valid = 1'b0;
  logic [ADDR_BITS-1:0] lk_src_addr = '0;
  logic [ADDR_BITS-1:0] lk_dst_addr = '0;
  logic [PORT_BITS-1:0] lk_src_port = '0;
  logic [PORT_BITS-1:0] lk_dst_port = '0;
  logic [PROTOCOL_BITS-1:0] lk_protocol = '0;
  logic [FLAGS_BITS-1:0] lk_tcp_flags = '0;
  logic [DSCP_BITS-1:0] lk_dscp = '0;
  logic wr_load = 1'b0;
  logic wr_commit = 1'b0;
  logic [MEM_ID_BITS-1:0] wr_mem = '0;
  logic [WORD_ADDR_BITS-1:0] wr_addr = '0;
  logic [WORD_BITS-1:0] wr_data = '0;
  logic sv_valid;
  logic sv_hit;
  logic [RANK_BITS-1:0] sv_priority;
  logic [ACTION_BITS-1:0] sv_action;

  pce_slice dut (.*);
`endif

  // Chain table from the reports
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  string chain_source [CHAINS];
  int report_errors = 0;

  bit listed [CHAINS];

  // A line of the slice's report serves chain j of every slice instance in the top.
  function automatic void report_line(string path, string line, bit slice_in_top);
    int chain;
    int length;
    string parity;
    int count = $sscanf(line, "chain %d: %d flops, scan_out %s", chain, length, parity);

    if (count != 3 || (parity != "inverted," && parity != "true,") || length < 1
        || length > MAX_BITS - EXTRA_BITS - 1) begin
      $display("scan_shift report %s: unparsed line \"%s\"", path, line);
      report_errors++;
      return;
    end
    if (chain < 0 || chain >= (slice_in_top ? SLICE_SCAN_CHAINS : CHAINS)) begin
      $display("scan_shift report %s: no chain %0d at this level", path, chain);
      report_errors++;
      return;
    end
    if (listed[chain]) begin
      $display("scan_shift report %s: chain %0d listed twice", path, chain);
      report_errors++;
      return;
    end
    listed[chain] = 1'b1;

    if (slice_in_top) begin
      for (int slice = 0; slice < CHAINS / SLICE_SCAN_CHAINS; slice++) begin
        int port = slice * SLICE_SCAN_CHAINS + chain;
        if (chain_source[port] == "") begin
          chain_length[port] = length;
          chain_inverted[port] = parity == "inverted,";
          chain_source[port] = path;
        end
      end
    end else begin
      chain_length[chain] = length;
      chain_inverted[chain] = parity == "inverted,";
      chain_source[chain] = path;
    end
  endfunction

  task automatic read_report(string path, bit slice_in_top);
    int file;
    int lines = 0;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift report %s: cannot open", path);
      report_errors++;
      return;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      listed[chain] = 1'b0;
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() > 0) begin
        lines++;
        report_line(path, line, slice_in_top);
      end
    end
    $fclose(file);

    if (lines == 0) begin
      $display("scan_shift report %s: empty", path);
      report_errors++;
    end
  endtask

  // Pattern source
  // A 32-bit xorshift gives the same pattern in every simulator.
  int unsigned random_state = 32'h2545_f491;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  bit [MAX_BITS-1:0] pattern [CHAINS];
  logic [MAX_BITS-1:0] observed [CHAINS];

  function automatic string parity_name(bit inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  // One chain's result: bit k of the pattern must leave at sample k + length, inverted once per flop
  function automatic bit check_chain(int chain, int cycles);
    int length = chain_length[chain];
    bit inverted = chain_inverted[chain];
    string parity = parity_name(inverted);
    int compared = cycles - length + 1;
    int wrong = 0;
    int unknown = 0;
    int first_wrong = -1;
    int measured = -1;
    bit measured_inverted = 1'b0;
    string summary;

    for (int cycle = length; cycle <= cycles; cycle++) begin
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
        unknown++;
      end
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ inverted)) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = cycle;
        end
      end
    end

    if (wrong == 0) begin
      $display("scan_shift chain %0d: %0d flops, scan_out %s, %0d bits compared, PASS",
               chain, length, parity, compared);
      return 1'b1;
    end

    // Find the length and parity at which scan_out does follow the pattern, if any.
    for (int delay = 0; delay <= cycles - MIN_MATCH_BITS && measured < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
        bit follows = 1'b1;
        for (int cycle = delay; cycle <= cycles && follows; cycle++) begin
          follows = observed[chain][cycle] === (pattern[chain][cycle - delay] ^ (polarity == 1));
        end
        if (follows) begin
          measured = delay;
          measured_inverted = polarity == 1;
        end
      end
    end

    summary = $sformatf("scan_shift chain %0d: %0d flops, scan_out %s, %0d of %0d bits wrong from sample %0d",
                        chain, length, parity, wrong, compared, first_wrong);
    if (measured >= 0) begin
      $display("%s (%0d unknown), scan_out follows the pattern at %0d flops, %s, FAIL", summary, unknown,
               measured, parity_name(measured_inverted));
    end else begin
      $display("%s (%0d unknown), no shift of the pattern matches scan_out, FAIL", summary, unknown);
    end
    return 1'b0;
  endfunction

  task automatic run();
    string report;
    int longest = 0;
    int cycles;
    int failed_chains = 0;

    if (!$value$plusargs("report=%s", report)) begin
      $display("scan_shift: no +report given");
      report_errors++;
    end else begin
      read_report(report, 1'b0);
    end
`ifdef SCAN_TOP
    if (!$value$plusargs("slice_report=%s", report)) begin
      $display("scan_shift: no +slice_report given");
      report_errors++;
    end else begin
      read_report(report, 1'b1);
    end
`endif
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_source[chain] == "") begin
        $display("scan_shift chain %0d: no line in the reports", chain);
        report_errors++;
      end else if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (report_errors > 0) begin
      $display("scan_shift FAIL");
      $fatal(1, "scan_shift: %0d report errors", report_errors);
    end

    cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = random_bit();
      end
    end
    $display("scan_shift: %0d chains, %0d shift cycles of %0d ps", CHAINS, cycles, 2 * HALF_PERIOD);

    // Sample at the end of each low phase, then drive the next bit; sample k follows k rising edges.
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][cycles] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain, cycles)) begin
        failed_chains++;
      end
    end
    if (scan_shift_pkg::gate_faults > 0) begin
      $display("scan_shift: clock gates not held open by scan_en: %0d", scan_shift_pkg::gate_faults);
    end

    if (failed_chains > 0 || scan_shift_pkg::gate_faults > 0) begin
      $display("scan_shift FAIL");
      $fatal(1, "scan_shift: %0d of %0d chains failed", failed_chains, CHAINS);
    end
    $display("scan_shift PASS");
    $finish;
  endtask

  initial begin
    run();
  end

endmodule
