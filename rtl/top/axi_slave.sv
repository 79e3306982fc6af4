// AXI4-Lite slave

module axi_slave (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:2]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [15:2]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  input  logic             core_reset,
  output logic [4:0]       cfg_req,
  output logic             cfg_write,
  output logic [8:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [4:0]       cfg_ack,
  input  logic [4:0][31:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h43484e01;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [1:0] ID      = 2'd0;
  localparam logic [1:0] SCRATCH = 2'd1;
  localparam logic [1:0] STATUS  = 2'd2;

  localparam logic [2:0] CONTROL_TARGET = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    CORE,
    RESPOND
  } state_t;

  function automatic logic in_core_region(input logic [7:0] page);
    return (page == 8'h01) || ((page[7:4] >= 4'd1) && (page[7:4] <= 4'd4));
  endfunction

  logic [15:2] aw_addr;
  logic        aw_valid;
  logic [31:0] w_data;
  logic        w_valid;
  logic [15:2] ar_addr;
  logic        ar_valid;

  state_t      state;
  logic        accept_read;
  logic        accept_write;
  logic [15:2] address;
  logic        decode_local;
  logic        decode_core;
  logic [2:0]  decode_target;
  logic [8:0]  decode_word;
  logic [9:0]  offset;

  logic        op_write;
  logic        op_unmapped;
  logic [1:0]  op_register;
  logic [2:0]  op_target;
  logic [31:0] scratch;
  logic [31:0] local_value;

  logic        finish;
  logic [1:0]  finish_response;
  logic [31:0] finish_data;

  // Register the inputs at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= s_axi_awvalid;
      w_valid  <= s_axi_wvalid;
      ar_valid <= s_axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    aw_addr <= s_axi_awaddr;
    w_data  <= s_axi_wdata;
    ar_addr <= s_axi_araddr;
  end

  // Choose the next access, read first
  assign accept_read  = (state == IDLE) && (cfg_ack == '0) && ar_valid &&
                        !(core_reset && in_core_region(ar_addr[15:8]));
  assign accept_write = (state == IDLE) && (cfg_ack == '0) && aw_valid && w_valid && !accept_read &&
                        !(core_reset && in_core_region(aw_addr[15:8]));
  assign address      = accept_read ? ar_addr : aw_addr;
  assign offset       = address[11:2];

  // Decode the address
  always_comb begin
    decode_local  = 1'b0;
    decode_core   = 1'b0;
    decode_target = CONTROL_TARGET;
    decode_word   = {7'd0, address[3:2]};
    if ((address[15:4] == 12'h000) && (address[3:2] != 2'd3)) begin
      decode_local = 1'b1;
    end else if (address[15:4] == 12'h010) begin
      decode_core = 1'b1;
    end else if ((address[15:12] >= 4'd1) && (address[15:12] <= 4'd4)) begin
      decode_target = {1'b0, address[13:12] - 2'd1};
      if (offset[9:1] == 9'd0) begin
        decode_core = 1'b1;
        decode_word = {8'd0, offset[0]};
      end else if (offset[9:8] == 2'b01) begin
        decode_core = 1'b1;
        decode_word = {1'b1, offset[7:0]};
      end
    end
  end

  // Run one access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      cfg_req       <= '0;
      cfg_write     <= 1'b0;
      cfg_addr      <= '0;
      cfg_wdata     <= '0;
      op_write      <= 1'b0;
      op_unmapped   <= 1'b0;
      op_register   <= ID;
      op_target     <= CONTROL_TARGET;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      case (state)
        IDLE: begin
          if (accept_read || accept_write) begin
            s_axi_awready <= accept_write;
            s_axi_wready  <= accept_write;
            s_axi_arready <= accept_read;
            op_write      <= accept_write;
            op_unmapped   <= !decode_local && !decode_core;
            op_register   <= address[3:2];
            op_target     <= decode_target;
            cfg_write     <= accept_write;
            cfg_addr      <= decode_word;
            cfg_wdata     <= w_data;
            if (decode_core) begin
              cfg_req[decode_target] <= 1'b1;
              state                  <= CORE;
            end else begin
              state <= LOCAL;
            end
          end
        end
        LOCAL: begin
          state <= RESPOND;
        end
        CORE: begin
          if (finish) begin
            cfg_req <= '0;
            state   <= RESPOND;
          end
        end
        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if ((state == LOCAL) && op_write && !op_unmapped && (op_register == SCRATCH)) begin
      scratch <= cfg_wdata;
    end
  end

  always_comb begin
    case (op_register)
      ID:      local_value = BLOCK_ID;
      SCRATCH: local_value = scratch;
      STATUS:  local_value = {31'd0, core_reset};
      default: local_value = '0;
    endcase
  end

  // Settle the access, an acknowledge seen under the reset warning still counts
  always_comb begin
    finish          = 1'b0;
    finish_response = OKAY;
    finish_data     = '0;
    if (state == LOCAL) begin
      finish = 1'b1;
      if (op_unmapped) begin
        finish_response = DECERR;
      end else begin
        finish_data = local_value;
      end
    end else if (state == CORE) begin
      if (cfg_ack[op_target]) begin
        finish      = 1'b1;
        finish_data = cfg_rdata[op_target];
      end else if (core_reset) begin
        finish          = 1'b1;
        finish_response = SLVERR;
      end
    end
  end

  // Hold each response until the master takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else begin
      if (finish && op_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= finish_response;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (finish && !op_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= finish_response;
        s_axi_rdata  <= finish_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
