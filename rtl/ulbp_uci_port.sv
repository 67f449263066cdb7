// UCI request and response port

module ulbp_uci_port (
  input  logic             clk,
  input  logic             rst_n,

  // Requests and response beats of the two engines
  input  logic [1:0]       engine_req_valid,
  output logic [1:0]       engine_req_ready,
  input  logic [1:0][4:0]  engine_req_ctx,
  input  logic [1:0][1:0]  engine_req_stream,
  input  logic [1:0][10:0] engine_req_offset,
  input  logic [1:0][11:0] engine_req_data,
  output logic [1:0]       engine_valid,
  output logic [31:0]      engine_data,
  output logic             engine_last,

  // UCI encoder port
  output logic             uci_req_valid,
  input  logic             uci_req_ready,
  output logic [4:0]       uci_req_ctx,
  output logic [1:0]       uci_req_stream,
  output logic [10:0]      uci_req_offset,
  output logic [11:0]      uci_req_data,
  input  logic             uci_valid,
  output logic             uci_ready,
  input  logic [31:0]      uci_data,
  input  logic [4:0]       uci_ctx,
  input  logic             uci_last,
  output logic             uci_error
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RESPONSE,
    PORT_FILL
  } port_state_t;

  port_state_t state;
  logic        owner;
  logic        last_owner;
  logic        choice;
  logic        request_taken;
  logic        beat_taken;
  logic [11:0] remaining;
  logic        beat_in_range;
  logic        beat_final;

  // Alternate between the engines when both ask
  always_comb begin
    choice = 1'b0;
    if (engine_req_valid == 2'b11) begin
      choice = !last_owner;
    end else if (engine_req_valid[1]) begin
      choice = 1'b1;
    end
  end

  assign engine_req_ready[0] = rst_n && state == PORT_IDLE && !choice;
  assign engine_req_ready[1] = rst_n && state == PORT_IDLE && choice;
  assign request_taken = rst_n && state == PORT_IDLE && engine_req_valid != 2'b00;

  assign uci_req_valid = rst_n && state == PORT_REQUEST;
  assign uci_ready = rst_n && state == PORT_RESPONSE;
  assign beat_taken = uci_valid && uci_ready;

  // Count down the requested words, and stay at zero through an overlong response
  assign beat_in_range = remaining != 12'd0;
  assign beat_final = remaining == 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      owner <= 1'b0;
      last_owner <= 1'b1;
      remaining <= '0;
      uci_error <= 1'b0;
    end else begin
      uci_error <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (request_taken) begin
            state <= PORT_REQUEST;
            owner <= choice;
            last_owner <= choice;
          end
        end
        PORT_REQUEST: begin
          remaining <= uci_req_data;
          if (uci_req_ready) begin
            state <= PORT_RESPONSE;
          end
        end
        PORT_RESPONSE: begin
          if (beat_taken && beat_in_range) begin
            remaining <= remaining - 12'd1;
          end
          if (beat_taken) begin
            if (uci_ctx != uci_req_ctx || (uci_last && !beat_final) || (!beat_in_range && !uci_last)) begin
              uci_error <= 1'b1;
            end
            if (uci_last && beat_in_range && !beat_final) begin
              state <= PORT_FILL;
            end else if (uci_last) begin
              state <= PORT_IDLE;
            end
          end
        end
        PORT_FILL: begin
          remaining <= remaining - 12'd1;
          if (beat_final) begin
            state <= PORT_IDLE;
          end
        end
        default: state <= PORT_IDLE;
      endcase
    end
  end

  // Hold the request until the encoder takes it
  always_ff @(posedge clk) begin
    if (request_taken) begin
      uci_req_ctx <= engine_req_ctx[choice];
      uci_req_stream <= engine_req_stream[choice];
      uci_req_offset <= engine_req_offset[choice];
      uci_req_data <= engine_req_data[choice];
    end
  end

  // Forward exactly the requested beats, zeros after a short response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= '0;
      if ((beat_taken && beat_in_range) || state == PORT_FILL) begin
        engine_valid[owner] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    engine_data <= state == PORT_FILL ? '0 : uci_data;
    engine_last <= beat_final;
  end

endmodule
