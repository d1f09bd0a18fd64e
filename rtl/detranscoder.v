module detranscoder (
  input  wire        clk_h,
  input  wire        rst_dp,

  // 40-bit words from the symbol gearbox
  input  wire        gb_valid,
  input  wire        gb_first,
  input  wire        gb_deliver,
  input  wire [39:0] gb_word,

  // scrambled 66b blocks
  output reg         dt_valid,
  output reg         dt_deliver,
  output reg  [1:0]  dt_sync,
  output reg  [63:0] dt_payload
);

  localparam [1:0] SYNC_DATA    = 2'b01;
  localparam [1:0] SYNC_CONTROL = 2'b10;

  // rel points at the next block's payload in {gb_word, window} as if its
  // group had no 4-bit shift. A block leaves in the cycle that brings its
  // latest possible bit, so one fixed pattern serves every header.
  reg [79:0] window;
  reg [6:0]  rel;
  reg [1:0]  slot;
  reg [6:0]  blocks_left;
  reg        deliver;
  reg [4:0]  header_held;

  wire [119:0] bits = {gb_word, window};

  // emit schedule
  wire [6:0] limit = (slot == 2'd3) ? 7'd56 : 7'd52;
  wire       ready = (blocks_left != 7'd0) & (rel <= limit);
  wire       emit  = gb_valid & ~gb_first & ready;

  // both pointer updates are formed from registers, the word valid only selects
  wire [6:0] rel_emit = rel + ((slot == 2'd3) ? 7'd25 : 7'd24);
  wire [6:0] rel_wait = rel - 7'd40;
  wire [6:0] rel_next = emit ? rel_emit : rel_wait;

  always @(posedge clk_h) begin
    if (rst_dp) begin
      blocks_left <= 7'd0;
      slot        <= 2'd0;
      rel         <= 7'd0;
    end else if (gb_valid & gb_first) begin
      blocks_left <= 7'd80;
      slot        <= 2'd0;
      rel         <= 7'd41;  // block 0 starts at bit 1 of this word
    end else if (gb_valid & (blocks_left != 7'd0)) begin
      rel <= rel_next;
      if (emit) begin
        blocks_left <= blocks_left - 7'd1;
        slot        <= slot + 2'd1;
      end
    end
  end

  always @(posedge clk_h) begin
    if (gb_valid)
      window <= bits[119:40];
    if (gb_valid & gb_first)
      deliver <= gb_deliver;
  end

  // 257b header, read from the window at the first block of each group
  wire [79:0] header_shift = window >> (rel - 7'd1);
  wire [4:0]  header       = (slot == 2'd0) ? header_shift[4:0] : header_held;

  always @(posedge clk_h) begin
    if (emit & (slot == 2'd0))
      header_held <= header_shift[4:0];
  end

  wire       all_data  = header[0];
  wire [3:0] is_data   = header[4:1];
  wire [3:0] data_upto = {&is_data[3:0], &is_data[2:0], &is_data[1:0], is_data[0]};
  wire [3:0] ctrl_mask = ~is_data & {data_upto[2:0], 1'b1};

  // a compressed header with four data flags is never sent: four error blocks,
  // laid out as whole payloads so the descrambler history stays on the line bits
  wire bad_header = ~all_data & (&is_data);
  wire block_data = all_data | is_data[slot];
  wire shifted    = ~all_data & data_upto[slot] & ~bad_header;
  wire first_ctrl = ~all_data & ctrl_mask[slot];

  // payload extraction
  wire [119:0] aligned = bits >> rel;
  wire [63:0]  payload = shifted ? aligned[67:4] : aligned[63:0];

  // dropped low nibble of the first control block
  wire [79:0] nibble_shift = window >> (rel + 7'd4);
  wire [3:0]  high_scr     = nibble_shift[3:0];
  wire [3:0]  high_tap     = dt_payload[32:29] ^ dt_payload[13:10];
  wire [3:0]  high_plain   = high_scr ^ high_tap;
  wire [3:0]  low_tap      = dt_payload[28:25] ^ dt_payload[9:6];

  reg [3:0] low_plain;
  always @(*) begin
    case (high_plain)
      4'h0: low_plain = 4'h0;
      4'h1: low_plain = 4'hE;
      4'h2: low_plain = 4'hD;
      4'h3: low_plain = 4'h3;
      4'h4: low_plain = 4'hB;
      4'h5: low_plain = 4'h5;
      4'h6: low_plain = 4'h6;
      4'h7: low_plain = 4'h8;
      4'h8: low_plain = 4'h7;
      4'h9: low_plain = 4'h9;
      4'hA: low_plain = 4'hA;
      4'hB: low_plain = 4'h4;
      4'hC: low_plain = 4'hC;
      4'hD: low_plain = 4'h2;
      4'hE: low_plain = 4'h1;
      default: low_plain = 4'hF;
    endcase
  end

  wire [3:0] low_scr = low_plain ^ low_tap;

  // block register, payload kept for the next reconstruction
  always @(posedge clk_h) begin
    if (rst_dp)
      dt_valid <= 1'b0;
    else
      dt_valid <= emit;
  end

  always @(posedge clk_h) begin
    if (emit) begin
      dt_deliver <= deliver;
      dt_sync    <= bad_header ? 2'b00 : (block_data ? SYNC_DATA : SYNC_CONTROL);
      dt_payload <= {payload[63:4], first_ctrl ? low_scr : payload[3:0]};
    end
  end

endmodule
