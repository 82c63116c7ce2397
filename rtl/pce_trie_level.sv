// One 6-bit stride level (1 to 4) of a tree-bitmap trie, with the node read at the address edge.
// In the read cycle we take the 16-bit group of each bitmap that holds the stride's bits, mask it
// with masks decoded from the stride registered at the address edge, and keep the longest internal
// match.
// In the address cycle that follows, each group's popcount is added to its stored count and base,
// which gives the child node and the longest prefix's result.
module pce_trie_level
  import pce_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic clk,
  input  logic rst_n,

  // from the level above, sampled at the address edge
  input  logic request,
  input  logic [NODE_INDEX_BITS-1:0] request_node,
  input  logic [STRIDE_BITS-1:0] stride,
  input  logic best_valid_in,
  input  logic [RESULT_INDEX_BITS-1:0] best_index_in,

  // table write
  input  logic write,
  input  logic [NODE_INDEX_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0] write_data,

  // address cycle
  output logic child_request,
  output logic [NODE_INDEX_BITS-1:0] child_node,
  output logic best_valid_out,
  output logic [RESULT_INDEX_BITS-1:0] best_index_out
);

  localparam bit LAST = LEVEL == TRIE_LEVELS;
  localparam int LENGTHS = STRIDE_BITS;
  localparam int GROUPS = 4;
  localparam int GROUP_SELECT_BITS = 2;
  localparam int OFFSET_BITS = 4;

  // bits 0 to offset of a group
  function automatic logic [GROUP_BITS-1:0] upto_mask(input logic [OFFSET_BITS-1:0] offset);
    return {GROUP_BITS{1'b1}} >> (GROUP_BITS - 1 - int'(offset));
  endfunction

  function automatic logic [4:0] popcount(input logic [GROUP_BITS-2:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < GROUP_BITS - 1; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  // address edge: read flag, carried result and stride
  logic node_read;
  logic read_best_valid;
  logic [RESULT_INDEX_BITS-1:0] read_best_index;
  logic [STRIDE_BITS-1:0] read_stride;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_read <= 1'b0;
      read_best_valid <= 1'b0;
    end else begin
      node_read <= request;
      read_best_valid <= best_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid_in) begin
      read_best_index <= best_index_in;
    end
    if (request) begin
      read_stride <= stride;
    end
  end

  // read cycle: group and masks of the external bit and of the internal bit of each relative length
  logic [GROUP_SELECT_BITS-1:0] external_group;
  logic [GROUP_BITS-1:0] external_upto;
  logic [LENGTHS-1:0][GROUP_SELECT_BITS-1:0] internal_group;
  logic [LENGTHS-1:0][GROUP_BITS-1:0] internal_upto;

  assign external_group = read_stride[STRIDE_BITS-1 -: GROUP_SELECT_BITS];
  assign external_upto = upto_mask(read_stride[OFFSET_BITS-1:0]);

  for (genvar length = 0; length < LENGTHS; length++) begin : g_position
    logic [STRIDE_BITS-1:0] position;

    assign position = STRIDE_BITS'((1 << length) - 1)
                      + STRIDE_BITS'(read_stride >> (STRIDE_BITS - length));
    assign internal_group[length] = position[STRIDE_BITS-1 -: GROUP_SELECT_BITS];
    assign internal_upto[length] = upto_mask(position[OFFSET_BITS-1:0]);
  end

  // node memory
  logic [WORD_BITS-1:0] node_word;

  pce_ram_64x256 u_ram (
    .clk(clk),
    .read(request),
    .read_address(request_node),
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .read_data(node_word)
  );

  // node fields
  logic [63:0] internal_bitmap;
  logic [63:0] external_bitmap;
  logic [GROUPS-1:0][COUNT_BITS-1:0] internal_count;
  logic [GROUPS-1:0][COUNT_BITS-1:0] external_count;

  assign internal_bitmap = node_word[NODE_INTERNAL +: 64];
  assign external_bitmap = node_word[NODE_EXTERNAL +: 64];
  assign internal_count = node_word[NODE_INTERNAL_COUNT +: GROUPS * COUNT_BITS];
  assign external_count = node_word[NODE_EXTERNAL_COUNT +: GROUPS * COUNT_BITS];

  // read cycle: external group, its stride bit and the bits below it
  logic [GROUP_BITS-1:0] external_bits;
  logic [GROUP_BITS-1:0] external_below;
  logic external_hit;

  assign external_bits = external_bitmap[GROUP_BITS * external_group +: GROUP_BITS];
  assign external_below = external_upto >> 1;
  assign external_hit = node_read && |(external_bits & external_upto & ~external_below);

  // read cycle: internal match of each relative length
  logic [LENGTHS-1:0] length_hit;
  logic [LENGTHS-1:0][GROUP_BITS-1:0] length_below_bits;
  logic [LENGTHS-1:0][COUNT_BITS-1:0] length_count;

  for (genvar length = 0; length < LENGTHS; length++) begin : g_length
    logic [GROUP_BITS-1:0] group_bits;
    logic [GROUP_BITS-1:0] below;

    assign group_bits = internal_bitmap[GROUP_BITS * internal_group[length] +: GROUP_BITS];
    assign below = internal_upto[length] >> 1;
    assign length_hit[length] = |(group_bits & internal_upto[length] & ~below);
    assign length_below_bits[length] = group_bits & below;
    assign length_count[length] = internal_count[internal_group[length]];
  end

  // read cycle: longest internal match
  logic internal_hit;
  logic [GROUP_BITS-1:0] internal_below_bits;
  logic [COUNT_BITS-1:0] internal_group_count;

  assign internal_hit = node_read && |length_hit;

  always_comb begin
    internal_below_bits = '0;
    internal_group_count = '0;
    for (int length = 0; length < LENGTHS; length++) begin
      if (length_hit[length]) begin
        internal_below_bits = length_below_bits[length];
        internal_group_count = length_count[length];
      end
    end
  end

  // node register
  logic external_found;
  logic internal_found;
  logic node_best_valid;
  logic [RESULT_INDEX_BITS-1:0] node_best_index;
  // A masked group keeps bits 0 to 14 only, because bit 15 never lies below the stride's bit.
  logic [GROUP_BITS-2:0] external_masked;
  logic [COUNT_BITS-1:0] external_prior;
  logic [GROUP_BITS-2:0] internal_masked;
  logic [COUNT_BITS-1:0] internal_prior;
  logic [NODE_INDEX_BITS-1:0] child_base;
  logic [RESULT_INDEX_BITS-1:0] result_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      external_found <= 1'b0;
      internal_found <= 1'b0;
      node_best_valid <= 1'b0;
    end else begin
      external_found <= external_hit;
      internal_found <= internal_hit;
      node_best_valid <= read_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_best_valid) begin
      node_best_index <= read_best_index;
    end
    if (node_read) begin
      external_masked <= external_bits[GROUP_BITS-2:0] & external_below[GROUP_BITS-2:0];
      external_prior <= external_count[external_group];
      internal_masked <= internal_below_bits[GROUP_BITS-2:0];
      internal_prior <= internal_group_count;
      child_base <= node_word[NODE_CHILD_BASE +: NODE_INDEX_BITS];
      result_base <= node_word[NODE_RESULT_BASE +: RESULT_INDEX_BITS];
    end
  end

  // address cycle: child node, or the /32 result at the last level
  logic [RESULT_INDEX_BITS-1:0] external_base;
  logic [RESULT_INDEX_BITS-1:0] external_index;
  logic [RESULT_INDEX_BITS-1:0] internal_index;

  assign external_base = LAST ? result_base : RESULT_INDEX_BITS'(child_base);
  assign external_index = external_base
                          + RESULT_INDEX_BITS'(external_prior)
                          + RESULT_INDEX_BITS'(popcount(external_masked));
  assign internal_index = result_base
                          + RESULT_INDEX_BITS'(internal_prior)
                          + RESULT_INDEX_BITS'(popcount(internal_masked));

  assign child_request = external_found;
  assign child_node = external_index[NODE_INDEX_BITS-1:0];

  // longest prefix so far
  always_comb begin
    best_valid_out = node_best_valid;
    best_index_out = node_best_index;
    if (internal_found) begin
      best_valid_out = 1'b1;
      best_index_out = internal_index;
    end
    if (LAST && external_found) begin
      best_valid_out = 1'b1;
      best_index_out = external_index;
    end
  end

endmodule
