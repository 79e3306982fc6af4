// Partition registers

module group_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  group_id,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_hold,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        active_page,
  input  logic        overflow_event,
  output logic [4:0]  control_shift,
  output logic        control_page,
  output logic        weight_request,
  input  logic        weight_grant,
  input  logic [15:0] weight_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MACRO,
    STATE_CAPTURE,
    STATE_RESULT,
    STATE_HELD
  } read_state_t;

  read_state_t state;
  logic        overflow;
  logic        start;
  logic        register_access;
  logic        status_clear;
  logic [31:0] register_value;

  // Decode the request
  assign start = cfg_req & !cfg_ack & !cfg_hold & (state == STATE_IDLE);
  assign register_access = start & !cfg_addr[8];
  assign weight_request = start & cfg_addr[8];
  assign status_clear = register_access & cfg_write & (cfg_addr == 9'd1) & cfg_wdata[0];

  always_comb begin
    case (cfg_addr)
      9'd0: register_value = {23'd0, control_page, 3'd0, control_shift};
      9'd1: register_value = {15'd0, active_page, 6'd0, group_id, 7'd0, overflow};
      default: register_value = 32'd0;
    endcase
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_shift <= 5'd0;
      control_page <= 1'b0;
    end else if (register_access && cfg_write && cfg_addr == 9'd0) begin
      control_shift <= cfg_wdata[4:0];
      control_page <= cfg_wdata[8];
    end
  end

  // STATUS.OVERFLOW, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (overflow & !status_clear) | overflow_event;
    end
  end

  // Handshake and weight reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (cfg_ack) begin
            if (!cfg_req && !cfg_hold) begin
              cfg_ack <= 1'b0;
            end
          end else if (register_access) begin
            cfg_ack <= 1'b1;
            if (!cfg_write) begin
              cfg_rdata <= register_value;
            end
          end else if (weight_grant) begin
            if (cfg_write) begin
              cfg_ack <= 1'b1;
            end else begin
              state <= STATE_MACRO;
            end
          end
        end
        STATE_MACRO: begin
          if (cfg_req) begin
            state <= STATE_CAPTURE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_CAPTURE: begin
          if (cfg_req) begin
            state <= STATE_RESULT;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_RESULT: begin
          cfg_rdata <= {16'd0, weight_rdata};
          if (!cfg_req) begin
            state <= STATE_IDLE;
          end else if (cfg_hold) begin
            state <= STATE_HELD;
          end else begin
            state <= STATE_IDLE;
            cfg_ack <= 1'b1;
          end
        end
        STATE_HELD: begin
          if (!cfg_req) begin
            state <= STATE_IDLE;
          end else if (!cfg_hold) begin
            state <= STATE_IDLE;
            cfg_ack <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
