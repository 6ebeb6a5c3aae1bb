// Gated clock activity, checked at every clock gate wrapper
module clock_gate_activity (
  input logic clk,
  input logic enable,
  input logic rst_n,
  input logic scan_en,
  input logic gclk
);

  // A gate may pass an edge only when its enable, its reset or scan asks for it, and then
  // must. The wrapper's inputs are sampled at the rising edge, before the flops behind
  // them update, and the gated edge is judged at the next falling edge.
  logic asked = 1'b0;
  bit edge_seen = 0;
  longint cycles = 0;
  longint passed = 0;

  always @(posedge clk) begin
    asked <= enable | ~rst_n | scan_en;
  end

  always @(posedge gclk) begin
    edge_seen = 1;
  end

  always @(negedge clk) begin
    if (asked !== 1'b1 && edge_seen) begin
      $error("clock_gate_activity: %m passed a clock edge while its unit was idle");
    end
    if (asked === 1'b1 && !edge_seen) begin
      $error("clock_gate_activity: %m held the clock although its enable was high");
    end
    cycles++;
    if (edge_seen) passed++;
    edge_seen = 0;
  end

  final begin
    $display("clock_gate_activity: %m passed %0d of %0d cycles", passed, cycles);
  end

endmodule

bind clock_gate clock_gate_activity u_activity (
  .clk     (clk),
  .enable  (enable),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .gclk    (gclk)
);
