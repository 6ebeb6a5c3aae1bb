// Engine registers and the core side of the register crossing.
// A rising edge of the synchronized request, seen after the core's own reset and
// outside a ring reset, captures the held command. The access is performed in the
// next cycle, read data goes to a hold register that no reset clears, and ack rises
// a cycle later, so a START has already been taken or refused by the sequencer.
module register_file #(
  parameter int LANES = jamesonite_pkg::MUL_LANES,
  parameter int REVISION = jamesonite_pkg::REVISION
) (
  input  logic        clk,
  input  logic        logic_rst_n,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [7:0]  cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  input  logic        ring_reset,
  output logic        start_valid,
  output logic [15:0] start_segment,
  output logic [7:0]  start_epoch,
  input  logic        start_accept,
  input  logic        busy,
  input  logic        done_event,
  input  logic        error_event,
  input  logic [3:0]  error_code,
  input  logic        tuple_event,
  output logic [15:0] segment,
  output logic [7:0]  epoch
);

  import jamesonite_pkg::*;

  localparam logic [3:0] LANES_FIELD = LANES[3:0];
  localparam logic [3:0] REVISION_FIELD = REVISION[3:0];
  logic [3:0]  metal_field;
  logic [31:0] capability;

  metal_revision #(.VALUE(METAL_REVISION[3:0])) u_metal_revision (
    .value(metal_field)
  );

  assign capability = {16'h4A47, 4'd0, metal_field, REVISION_FIELD, LANES_FIELD};

  // Ring side into the core domain
  logic req_seen;
  logic ring_reset_seen;

  synchronizer #(.WIDTH(1)) req_sync (
    .clk(clk),
    .d(cross_req),
    .q(req_seen)
  );

  synchronizer #(.WIDTH(1)) ring_reset_sync (
    .clk(clk),
    .d(ring_reset),
    .q(ring_reset_seen)
  );

  // Request edge
  // previous_req leaves reset at 1, so a request that was already high when the
  // core reset ended is never performed. During a ring reset it is held at 0 so
  // that a request raised right after the ring reset is not missed.
  logic previous_req;
  logic access_pending;
  logic request_rise;

  assign request_rise = req_seen && !previous_req && !ring_reset_seen && !access_pending && !cross_ack;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      previous_req <= 1'b1;
    end else if (ring_reset_seen) begin
      previous_req <= 1'b0;
    end else begin
      previous_req <= req_seen;
    end
  end

  // Command capture
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;

  always_ff @(posedge clk) begin
    if (request_rise) begin
      command_write <= cross_write;
      command_addr <= cross_addr;
      command_wdata <= cross_wdata;
    end
  end

  // Transfer state
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      access_pending <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      access_pending <= request_rise;
      if (access_pending) begin
        cross_ack <= 1'b1;
      end else if (!req_seen || ring_reset_seen) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // Access decode
  logic perform_write;
  logic perform_read;
  logic start_taken;
  logic start_refused;
  logic status_write;
  logic scratch_write;

  assign perform_write = access_pending && command_write;
  assign perform_read = access_pending && !command_write;
  assign start_valid = perform_write && (command_addr == REG_START);
  assign start_segment = command_wdata[15:0];
  assign start_epoch = command_wdata[23:16];
  assign start_taken = start_valid && start_accept;
  assign start_refused = start_valid && !start_accept;
  assign status_write = perform_write && (command_addr == REG_STATUS);
  assign scratch_write = perform_write && (command_addr == REG_SCRATCH);

  // Segment
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      segment <= 16'd0;
      epoch <= 8'd0;
    end else if (start_taken) begin
      segment <= command_wdata[15:0];
      epoch <= command_wdata[23:16];
    end
  end

  // Cycle and tuple counters
  logic        counting;
  logic [31:0] cycles;
  logic [31:0] tuples;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      counting <= 1'b0;
      cycles <= 32'd0;
    end else if (start_taken) begin
      counting <= 1'b1;
      cycles <= 32'd0;
    end else begin
      if (counting) begin
        cycles <= cycles + 32'd1;
      end
      if (done_event || error_event) begin
        counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      tuples <= 32'd0;
    end else if (start_taken) begin
      tuples <= 32'd0;
    end else if (tuple_event) begin
      tuples <= tuples + 32'd1;
    end
  end

  // Status, sticky bits
  // A set and a write-one-to-clear in the same cycle leave the bit set.
  logic       status_done;
  logic       status_error;
  logic       status_start_ignored;
  logic [3:0] status_code;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_start_ignored <= 1'b0;
      status_code <= 4'd0;
    end else begin
      if (done_event) begin
        status_done <= 1'b1;
      end else if (status_write && command_wdata[1]) begin
        status_done <= 1'b0;
      end

      if (error_event) begin
        status_error <= 1'b1;
        status_code <= error_code;
      end else if (status_write && command_wdata[2]) begin
        status_error <= 1'b0;
        status_code <= 4'd0;
      end

      if (start_refused) begin
        status_start_ignored <= 1'b1;
      end else if (status_write && command_wdata[3]) begin
        status_start_ignored <= 1'b0;
      end
    end
  end

  // Scratch
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= command_wdata;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (command_addr)
      REG_CAPABILITY: read_value = capability;
      REG_STATUS: read_value = {24'd0, status_code, status_start_ignored, status_error, status_done, busy};
      REG_SEGMENT: read_value = {8'd0, epoch, segment};
      REG_CYCLES: read_value = cycles;
      REG_TUPLES: read_value = tuples;
      REG_SCRATCH: read_value = scratch;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform_read) begin
      cross_rdata <= read_value;
    end
  end

endmodule
