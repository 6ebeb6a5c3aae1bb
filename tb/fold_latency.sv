// Fold read-to-write-back latency, measured at the sequencer's SRAM commands
module fold_latency_monitor #(
  parameter int DEPTH = 16
) (
  input logic clk,
  input logic rst_n,
  input logic read_first,
  input logic read_first_fold,
  input logic write,
  input logic write_fold
);

  localparam int BOUND = 16;

  // Fold jobs leave in launch order, so a queue of their first read cycles pairs
  // every write-back with its read. Both commands reach the macro one cycle later.
  longint cycle = 0;
  longint reads [$];
  longint folds = 0;
  longint shortest = 0;
  longint longest = 0;
  bit unmatched = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reads.delete();
    end else begin
      if (read_first && read_first_fold) begin
        reads.push_back(cycle);
      end
      if (write && write_fold) begin
        if (reads.size() == 0) begin
          unmatched <= 1'b1;
        end else begin
          automatic longint latency = cycle - reads.pop_front();
          if (folds == 0 || latency < shortest) shortest <= latency;
          if (latency > longest) longest <= latency;
          folds <= folds + 1;
        end
      end
    end
  end

  final begin
    if (unmatched) begin
      $display("fold_latency: FAIL: a fold write-back without its read");
    end else if (folds == 0) begin
      $display("fold_latency: no fold");
    end else begin
      $display("fold_latency: %0d folds, first read to write-back %0d to %0d cycles, bound %0d, write pipeline %0d",
               folds, shortest, longest, BOUND, DEPTH);
    end
  end

endmodule

bind sequencer fold_latency_monitor #(
  .DEPTH (DEPTH)
) u_fold_latency (
  .clk             (clk),
  .rst_n           (rst_n),
  .read_first      (read0_q),
  .read_first_fold (pipe_fold[0]),
  .write           (write_issue),
  .write_fold      (pipe_fold[DEPTH-1])
);
