module link_registers #(
  parameter LINKS = 2
) (
  input  wire        clk_h,
  input  wire        rst_cfg,
  input  wire        test_en,

  // requests from tx_ingress
  input  wire        req_valid,
  input  wire [63:0] req_word,

  // responses to rx_egress
  output wire        resp_valid,
  output wire [63:0] resp_word,
  input  wire        resp_ready,

  // events, one clk_h cycle each
  input  wire        corr_evt,
  input  wire [2:0]  corr_symbols,
  input  wire        uncorr_evt,
  input  wire        lock_lost_evt,
  input  wire        locked,

  // control
  output wire        link_enable,
  output wire        fec_enable
);

  localparam [7:0] FRAME_CONFIG = 8'h5C;
  localparam [7:0] OP_READ      = 8'h01;
  localparam [7:0] OP_WRITE     = 8'h02;
  localparam [7:0] ST_ERROR     = 8'h80;
  localparam [7:0] ST_READ      = 8'h81;
  localparam [7:0] ST_WRITE     = 8'h82;

  localparam [7:0] ADDR_CONTROL   = 8'h00;
  localparam [7:0] ADDR_STATUS    = 8'h01;
  localparam [7:0] ADDR_CORR_SYM  = 8'h02;
  localparam [7:0] ADDR_CORR_CW   = 8'h03;
  localparam [7:0] ADDR_UNCORR_CW = 8'h04;
  localparam [7:0] ADDR_LOCK_LOSS = 8'h05;

  reg [1:0]  control;
  reg        status_locked;
  reg [15:0] corr_sym_count;
  reg [15:0] corr_cw_count;
  reg [15:0] uncorr_cw_count;
  reg [15:0] lock_loss_count;

  reg        pending;
  reg [7:0]  pend_status;
  reg [7:0]  pend_addr;
  reg [7:0]  pend_tag;

  assign link_enable = control[0];
  assign fec_enable  = control[1];

  // request decode
  wire [7:0] req_opcode = req_word[15:8];
  wire [7:0] req_addr   = req_word[23:16];
  wire [7:0] req_tag    = req_word[63:56];
  wire       take       = req_valid & ~pending;
  wire       addr_known = (req_addr <= ADDR_LOCK_LOSS);
  wire       read_ok    = (req_opcode == OP_READ) & addr_known;
  wire       write_ok   = (req_opcode == OP_WRITE) & (req_addr == ADDR_CONTROL);

  wire send = pending & resp_ready;

  always @(posedge clk_h) begin
    if (rst_cfg) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (send) begin
      pending <= 1'b0;
    end
  end

  wire [7:0] take_status = read_ok ? ST_READ : write_ok ? ST_WRITE : ST_ERROR;

  // at three links and more the pending request takes a clock only with a request; its gate stays off the
  // link's gates, so a disabled link still answers
  generate
    if (LINKS > 2) begin : g_held_request
      wire held_clk;

      clock_gate u_held_gate (
        .clk(clk_h),
        .en(take),
        .test_en(test_en),
        .gclk(held_clk)
      );

      always @(posedge held_clk) begin
        pend_status <= take_status;
        pend_addr   <= req_addr;
        pend_tag    <= req_tag;
      end
    end else begin : g_request_enable
      always @(posedge clk_h) begin
        if (take) begin
          pend_status <= take_status;
          pend_addr   <= req_addr;
          pend_tag    <= req_tag;
        end
      end
    end
  endgenerate

  // control takes a write at the request edge
  always @(posedge clk_h) begin
    if (rst_cfg)
      control <= 2'b11;
    else if (take & write_ok)
      control <= req_word[25:24];
  end

  always @(posedge clk_h) begin
    if (rst_cfg)
      status_locked <= 1'b0;
    else
      status_locked <= locked;
  end

  // read value, taken in the sending cycle
  reg [15:0] read_value;
  always @(*) begin
    case (pend_addr)
      ADDR_CONTROL:   read_value = {14'd0, control};
      ADDR_STATUS:    read_value = {15'd0, status_locked};
      ADDR_CORR_SYM:  read_value = corr_sym_count;
      ADDR_CORR_CW:   read_value = corr_cw_count;
      ADDR_UNCORR_CW: read_value = uncorr_cw_count;
      ADDR_LOCK_LOSS: read_value = lock_loss_count;
      default:        read_value = 16'd0;
    endcase
  end

  wire [31:0] resp_value = (pend_status == ST_ERROR) ? 32'd0 : {16'd0, read_value};

  assign resp_valid = pending;
  assign resp_word  = {pend_tag, resp_value, pend_addr, pend_status, FRAME_CONFIG};

  // counters clear at the sending edge but keep an increment from that edge
  wire clear_read = send & (pend_status == ST_READ);

  wire [16:0] add_corr_sym   = {14'd0, corr_evt ? corr_symbols : 3'd0};
  wire [16:0] add_corr_cw    = {16'd0, corr_evt & (corr_symbols != 3'd0)};
  wire [16:0] add_uncorr_cw  = {16'd0, uncorr_evt};
  wire [16:0] add_lock_loss  = {16'd0, lock_lost_evt};

  wire [16:0] next_corr_sym  = (clear_read & (pend_addr == ADDR_CORR_SYM)  ? 17'd0 : {1'b0, corr_sym_count})  + add_corr_sym;
  wire [16:0] next_corr_cw   = (clear_read & (pend_addr == ADDR_CORR_CW)   ? 17'd0 : {1'b0, corr_cw_count})   + add_corr_cw;
  wire [16:0] next_uncorr_cw = (clear_read & (pend_addr == ADDR_UNCORR_CW) ? 17'd0 : {1'b0, uncorr_cw_count}) + add_uncorr_cw;
  wire [16:0] next_lock_loss = (clear_read & (pend_addr == ADDR_LOCK_LOSS) ? 17'd0 : {1'b0, lock_loss_count}) + add_lock_loss;

  always @(posedge clk_h) begin
    if (rst_cfg) begin
      corr_sym_count  <= 16'd0;
      corr_cw_count   <= 16'd0;
      uncorr_cw_count <= 16'd0;
      lock_loss_count <= 16'd0;
    end else begin
      corr_sym_count  <= next_corr_sym[16]  ? 16'hFFFF : next_corr_sym[15:0];
      corr_cw_count   <= next_corr_cw[16]   ? 16'hFFFF : next_corr_cw[15:0];
      uncorr_cw_count <= next_uncorr_cw[16] ? 16'hFFFF : next_uncorr_cw[15:0];
      lock_loss_count <= next_lock_loss[16] ? 16'hFFFF : next_lock_loss[15:0];
    end
  end

endmodule
