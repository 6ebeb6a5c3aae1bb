// Layer builder: the product jobs that build the four trees from the leaves up.
// Node j of layer m is the product of entries 2j and 2j + 1 of layer m + 1, which sit at
// one word of A_t and B_t. The trees take turns in the order 0, 2, 1, 3, so that
// consecutive jobs read on alternate legs. Reads of a layer that is still being written
// are held by the sequencer's scoreboard.
module layer_builder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       take,
  output logic       busy,
  output logic       cand_valid,
  output logic [3:0] cand_read0_sram,
  output logic [7:0] cand_read0_word,
  output logic [3:0] cand_read1_sram,
  output logic [7:0] cand_read1_word,
  output logic [3:0] cand_write_sram,
  output logic [7:0] cand_write_word
);

  // Position of the next job: trees innermost, then nodes, then layers from 7 down to 0
  logic [2:0] layer;
  logic [6:0] node;
  logic [1:0] turn;
  logic position_valid;
  logic last;
  logic load;

  assign last = layer == 3'd0 && turn == 2'd3;
  assign load = position_valid && (!cand_valid || take) && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      cand_valid <= 1'b0;
      layer <= 3'd7;
      node <= 7'd0;
      turn <= 2'd0;
    end else if (start) begin
      position_valid <= 1'b1;
      cand_valid <= 1'b0;
      layer <= 3'd7;
      node <= 7'd0;
      turn <= 2'd0;
    end else if (load) begin
      position_valid <= !last;
      cand_valid <= 1'b1;
      turn <= turn + 2'd1;
      if (turn == 2'd3) begin
        if ({1'b0, node} == (8'd1 << layer) - 8'd1) begin
          node <= 7'd0;
          layer <= layer - 3'd1;
        end else begin
          node <= node + 7'd1;
        end
      end
    end else if (take) begin
      cand_valid <= 1'b0;
    end
  end

  assign busy = position_valid || cand_valid;

  // Candidate of the position
  logic [1:0] tree;
  logic [7:0] source_base;
  logic [7:0] target_base;

  assign tree = {turn[0], turn[1]};
  assign source_base = 8'(9'd256 - (9'd2 << layer));
  assign target_base = 8'(9'd256 - (9'd1 << layer));

  // Only the varying bits are held. A register of a constant bit is removed
  // by synthesis, which leaves the RTL proof of the layout without a partner
  // for it.
  logic [1:0] cand_tree;
  logic       cand_odd;
  logic [7:0] cand_source;

  always_ff @(posedge clk) begin
    if (load) begin
      cand_tree <= tree;
      cand_odd <= node[0];
      cand_source <= source_base + {1'b0, node};
      cand_write_word <= target_base + {2'b00, node[6:1]};
    end
  end

  assign cand_read0_sram = {cand_tree[1], 1'b0, cand_tree[0], 1'b0};
  assign cand_read1_sram = {cand_tree[1], 1'b0, cand_tree[0], 1'b1};
  assign cand_write_sram = {cand_tree[1], 1'b0, cand_tree[0], cand_odd};
  assign cand_read0_word = cand_source;
  assign cand_read1_word = cand_source;

endmodule
