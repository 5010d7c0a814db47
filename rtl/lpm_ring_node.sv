module lpm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic [5:0]  node_id,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        ring_request,
  output logic        ring_write,
  output logic [15:0] ring_address,
  output logic [31:0] ring_write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic [1:0]  core_status,
  input  logic        core_ready
);

  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // handshake levels from the core
  logic ack;
  logic ready;

  lpm_sync #(
    .RESET (1'b0)
  ) u_ack_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .data    (core_ack),
    .synced  (ack)
  );

  lpm_sync #(
    .RESET (1'b0)
  ) u_ready_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .data    (core_ready),
    .synced  (ready)
  );

  // access states
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;

  // incoming slot
  logic for_node;
  logic start;
  logic capture;

  assign for_node = in_valid && !in_data[63] && in_data[61:56] == node_id;
  assign start = state == STATE_IDLE && for_node;
  assign capture = state == STATE_WAIT && ack;

  // address and data, loaded one ring cycle before the request rises
  logic access_clk;

  lpm_clock_gate u_access_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    ring_write <= in_data[62];
    ring_address <= in_data[47:32];
    ring_write_data <= in_data[31:0];
  end

  // response from the core
  logic response_clk;
  logic response_error;
  logic [31:0] response_data;

  lpm_clock_gate u_response_gate (
    .clk         (ring_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= core_read_data;
  end

  // access handshake
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= STATE_IDLE;
      ring_request <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (for_node && ready) begin
            state <= STATE_START;
            response_error <= 1'b0;
          end else if (for_node) begin
            state <= STATE_RESPOND;
            response_error <= 1'b1;
          end
        end
        STATE_START: begin
          if (!ready) begin
            state <= STATE_RESPOND;
            response_error <= 1'b1;
          end else if (!ack) begin
            state <= STATE_WAIT;
            ring_request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (ack) begin
            state <= STATE_RESPOND;
            ring_request <= 1'b0;
            response_error <= core_status == STATUS_ERROR;
          end else if (!ready) begin
            state <= STATE_RESPOND;
            ring_request <= 1'b0;
            response_error <= 1'b1;
          end
        end
        default: begin
          if (!in_valid) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // outgoing slot
  logic [63:0] busy_frame;
  logic [63:0] response_frame;

  assign busy_frame = {1'b1, in_data[62], node_id, STATUS_BUSY, 6'd0, in_data[47:32], 32'd0};
  assign response_frame = {1'b1, ring_write, node_id, response_error ? STATUS_ERROR : 2'd0, 6'd0, ring_address,
      ring_write || response_error ? 32'd0 : response_data};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else if (for_node) begin
      out_valid <= state != STATE_IDLE;
    end else begin
      out_valid <= in_valid || state == STATE_RESPOND;
    end
  end

  logic [63:0] frame;

  always_ff @(posedge ring_clk) begin
    if (for_node) begin
      frame <= busy_frame;
    end else if (!in_valid && state == STATE_RESPOND) begin
      frame <= response_frame;
    end else begin
      frame <= in_data;
    end
  end

  // an empty slot carries zeros
  assign out_data = out_valid ? frame : 64'd0;

endmodule
