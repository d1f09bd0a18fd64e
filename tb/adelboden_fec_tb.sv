`timescale 1ns/1ps

// The link count comes from the define LINKS (2 when undefined): 2 tests the two-link top adelboden_fec,
// 3 the three-link derivative adelboden_fec3. Neither is given a parameter.
`ifndef LINKS
`define LINKS 2
`endif

module adelboden_fec_tb;

  localparam int LINKS = `LINKS;
  localparam int CW_WORDS = 80;
  localparam int CW_PMA = 66;
  localparam int CW_CYCLES = 264;
  localparam int SYMBOLS = 528;
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int LATENCY_LIMIT = 100;
  // receive schedule of the specification (Receive latency): syn_load 8 cycles after the anchor, the first
  // symbol pair at chien_forney SOLVER_WAIT later (two more at three links, for the solver's transport stages),
  // and 19 more to the clk_h output register
  localparam int SOLVER_WAIT = 14 * LINKS + (LINKS > 2 ? 17 : 15);
  localparam int RX_LATENCY = 8 + SOLVER_WAIT + 19;
  localparam int RESPONSE_LIMIT = 140;

  localparam bit [71:0] IDLE_WORD = {8'hFF, 64'h0707070707070707};

  // traffic, line and receive modes
  localparam int TR_NONE = 0;
  localparam int TR_DATA = 1;
  localparam int TR_HYPER = 2;
  localparam int TR_KAT = 3;

  localparam int RP_QUEUE = 0;
  localparam int RP_EVERY = 1;

  localparam int LINE_LOOP = 0;
  localparam int LINE_ZERO = 1;
  localparam int LINE_NOISE = 2;
  localparam int LINE_VECTOR_ARMED = 3;
  localparam int LINE_VECTOR = 4;

  localparam int RX_OFF = 0;
  localparam int RX_LOOP = 1;
  localparam int RX_VECTOR = 2;
  localparam int RX_IDLE = 3;
  localparam int RX_IGNORE = 4;

  localparam int EP_NONE = 0;
  localparam int EP_CORRECTABLE = 1;
  localparam int EP_PARITY = 2;
  localparam int EP_MESSAGE_BITS = 3;

  localparam int TX_WAIT_ZERO = 0;
  localparam int TX_WAIT_START = 1;
  localparam int TX_RUN = 2;

  localparam int REQ_FREE = 0;
  localparam int REQ_ISSUED = 1;
  localparam int REQ_DONE = 2;

  // design under test
  logic clk_f = 1'b0;
  logic rst_n = 1'b0;
  logic [LINKS-1:0] rst_link_n = '1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire clk_h_out;
  wire clk_q_out;
  logic [64*LINKS-1:0] fr_tx_data = '0;
  logic [8*LINKS-1:0] fr_tx_ctrl = '0;
  logic [LINKS-1:0] fr_tx_valid = '0;
  wire [LINKS-1:0] fr_tx_ready;
  wire [64*LINKS-1:0] fr_rx_data;
  wire [8*LINKS-1:0] fr_rx_ctrl;
  wire [LINKS-1:0] fr_rx_valid;
  wire [80*LINKS-1:0] pma_tx_data;
  logic [80*LINKS-1:0] pma_rx_data = '0;

  // the design under test, chosen by the link count, with one port list for either top
`define ADELBODEN_FEC_TB_PORTS \
      .clk_f(clk_f), .rst_n(rst_n), .rst_link_n(rst_link_n), .test_mode(test_mode), .scan_en(scan_en), \
      .scan_in(scan_in), .scan_out(scan_out), .clk_h_out(clk_h_out), .clk_q_out(clk_q_out), \
      .fr_tx_data(fr_tx_data), .fr_tx_ctrl(fr_tx_ctrl), .fr_tx_valid(fr_tx_valid), .fr_tx_ready(fr_tx_ready), \
      .fr_rx_data(fr_rx_data), .fr_rx_ctrl(fr_rx_ctrl), .fr_rx_valid(fr_rx_valid), \
      .pma_tx_data(pma_tx_data), .pma_rx_data(pma_rx_data)

  if (LINKS == 2) begin : g_top
    adelboden_fec dut (`ADELBODEN_FEC_TB_PORTS);
  end else if (LINKS == 3) begin : g_top
    adelboden_fec3 dut (`ADELBODEN_FEC_TB_PORTS);
  end else begin : g_top
    initial $fatal(1, "BENCH FAIL no top for LINKS = %0d", LINKS);
  end

  // clock and cycle index
  real period_ns = 0.822;
  bit trace = 0;
  string test_name = "workload";
  longint watchdog_cycles = 400000;
  longint watchdog_limit = 0;

  // a passing run ends by stopping the clock, so nothing is printed after its verdict
  bit running = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.822;
    while (running)
      #(period_ns / 2.0) clk_f = ~clk_f;
  end

  // clk_f rising edges fall at (k + 0.5) periods, so this is k at an edge
  function automatic longint cycle_now();
    return longint'($realtime / period_ns - 0.5);
  endfunction

  // failure reporting
  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL %s (clk_f cycle %0d)", text, cycle_now());
    $error("check failed");
    if (failures >= 10)
      $fatal(1, "too many failures");
  endtask

  // outputs sampled mid-cycle, the values seen at the next rising edge
  logic [LINKS-1:0] s_ready;
  logic [LINKS-1:0] s_rx_valid;
  logic [64*LINKS-1:0] s_rx_data;
  logic [8*LINKS-1:0] s_rx_ctrl;
  logic [80*LINKS-1:0] s_pma_tx;

  // inputs computed at a clk_h_out or clk_q_out edge, applied half a clk_f cycle later
  bit h_drive_pending = 0;
  bit q_drive_pending = 0;
  logic [80*LINKS-1:0] rx_next;

  // vectors from tests/cases
  bit [79:0] vec_pma [0:34715];
  bit [71:0] vec_words [0:41999];
  bit [71:0] vec_words_nofec [0:6879];
  bit [31:0] vec_info [0:525];
  bit [15:0] vec_counts [0:3];
  bit [71:0] kat_words [0:239];
  bit [79:0] kat_pma [0:197];
  bit [63:0] config_kat [0:37];

  // per-link bench state
  int traffic [LINKS];
  int req_policy [LINKS];
  int line_mode [LINKS];
  int line_request [LINKS];
  int rx_mode [LINKS];
  int error_plan [LINKS];
  int error_from [LINKS];
  int error_to [LINKS];
  int seven_from [LINKS];

  // framer transmit side
  bit drive_valid [LINKS];
  bit drive_request [LINKS];
  bit [71:0] drive_word [LINKS];
  // fixed arrays, because queues inside unpacked arrays lose their pushes in the simulator
  localparam int SENT_MAX = 262144;
  bit [71:0] sent [LINKS][SENT_MAX];
  int sent_edge [LINKS][SENT_MAX];
  int sent_count [LINKS];
  bit withhold [LINKS];
  int withheld_ready [LINKS];
  // sent data words by value, each slot the latest index + 1 of its word (0 is empty). An associative array
  // keyed by the word grew to a few hundred thousand entries in the long runs and slowed them down. With a
  // slot for every entry of the sent store, the table never fills.
  localparam int INDEX_SIZE = SENT_MAX;
  int sent_index [LINKS][INDEX_SIZE];
  int generated [LINKS];
  int kat_index [LINKS];

  // configuration requests
  typedef struct {
    bit [63:0] data;
    bit [63:0] expected;
    bit exact;
  } request_t;

  request_t request_ring [LINKS][64];
  int request_head [LINKS];
  int request_tail [LINKS];
  int request_state [LINKS][256];
  bit [63:0] request_data [LINKS][256];
  bit [63:0] request_expected [LINKS][256];
  bit request_exact [LINKS][256];
  longint request_edge [LINKS][256];
  int tag_next [LINKS];
  int outstanding [LINKS];
  longint last_answer_edge [LINKS];
  longint last_answer_request [LINKS];
  bit force_request [LINKS];
  int answered [LINKS];
  int discarded [LINKS];
  int response_wait_max = 0;
  bit [63:0] last_response [LINKS];
  int control_model [LINKS];
  int status_expect [LINKS];
  longint counter_reads [LINKS][4];
  longint fec_quiet_until [LINKS];

  // resets and release
  int reset_phase [LINKS];
  bit release_wait [LINKS];
  longint release_h [LINKS];
  longint release_q [LINKS];
  bit disabled_check [LINKS];
  bit enable_watch [LINKS];
  longint enable_take [LINKS];
  longint enable_fall [LINKS];
  longint enable_exec [LINKS];
  bit [1:0] enable_phases [LINKS];
  longint enable_offset [LINKS][2];
  bit tx_zero_check [LINKS];
  int first_seq_after_release [LINKS];
  int resync_min_seq [LINKS];
  bit rx_ignore [LINKS];

  // transmit frame tracking and loopback
  int tx_state [LINKS];
  int tx_word [LINKS];
  bit kat_check [LINKS];
  int loop_bits [LINKS];
  int loop_words [LINKS];
  bit [79:0] delay_word [LINKS][128];
  bit delay_last [LINKS][128];
  int delay_k [LINKS][128];
  int delay_count [LINKS];
  int loop_bits_request [LINKS];
  bit [79:0] loop_previous [LINKS];
  bit loop_previous_last [LINKS];
  int loop_previous_k [LINKS];
  bit anchor_pending [LINKS];
  int anchor_pending_k [LINKS];
  longint anchor_time [LINKS][32];
  int anchor_k [LINKS][32];
  int anchor_count [LINKS];
  bit [9:0] error_symbol [LINKS][SYMBOLS];
  longint injected_symbols [LINKS];
  longint injected_codewords [LINKS];
  bit [63:0] message_xor [longint];
  int zero_codewords [LINKS];
  int zero_last_k [LINKS];

  // vector line driver
  int vector_line [LINKS];
  int vector_start_cw [LINKS];
  int vector_end_cw [LINKS];
  bit vector_nofec [LINKS];
  int pad_first = 523;
  int pad_second = 525;

  // receive checker
  int rx_pos [LINKS];
  bit rx_synced [LINKS];
  int garbage_allow [LINKS];
  int garbage_seen [LINKS];
  int garbage_from_k [LINKS];
  int rx_next_seq [LINKS];
  int rx_k [LINKS];
  int frame_base [LINKS];
  longint rx_anchor [LINKS];
  bit [71:0] rx_buffer [LINKS][CW_WORDS];
  longint rx_buffer_time [LINKS][CW_WORDS];
  int resyncs [LINKS];
  int delivered_codewords [LINKS];
  int start_k_log [LINKS][64];
  int start_k_count [LINKS];
  int delivered_words [LINKS];
  int idle_words [LINKS];
  bit allow_idle [LINKS];
  int idle_seq [LINKS];
  int idle_places [LINKS];
  bit strict_place [LINKS];
  int hyper_starts [LINKS];
  int cpri_words [LINKS];
  longint last_codeword_time [LINKS];
  int last_codeword_k [LINKS];
  int interval_count [LINKS];
  longint interval_max = 0;
  longint latency_ref = -1;
  longint pattern_ref [CW_WORDS];
  bit pattern_known = 0;
  bit print_latency = 1;

  // clocks
  longint h_time = -1;
  longint h_time_previous = -1;
  longint h_count = 0;
  longint q_time = -1;
  longint q_count = 0;
  longint q_history [8];
  longint h_history [8];
  longint release_time = -1;
  // clock rises 8 to 40 clk_f cycles after the rst_n pin release, one bit per cycle
  longint release_q_rises = 0;
  longint release_h_rises = 0;
  longint release_r = -1;

  // word helpers
  function automatic bit [71:0] decoded(input bit [71:0] word);
    bit [7:0] ctrl;
    bit [63:0] data;
    bit [63:0] result;
    ctrl = word[71:64];
    data = word[63:0];
    if (ctrl == 8'h00)
      return word;
    if (ctrl == 8'h01 && (data[7:0] == 8'hFB || data[7:0] == 8'h9C))
      return word;
    if (ctrl == 8'hFF) begin
      for (int k = 0; k < 8; k++)
        result[8*k +: 8] = (data[8*k +: 8] == 8'h07) ? 8'h07 : 8'hFE;
      return {8'hFF, result};
    end
    return {8'hFF, {8{8'hFE}}};
  endfunction

  function automatic bit is_request_word(input bit [71:0] word);
    return word[71:64] == 8'h01 && word[7:0] == 8'h5C;
  endfunction

  function automatic int index_slot(input bit [63:0] data);
    bit [31:0] mixed;
    mixed = (data[63:32] ^ data[31:0]) * 32'h9E37_79B1;
    return int'(mixed >> (32 - $clog2(INDEX_SIZE)));
  endfunction

  // a slot that holds the same data word takes the newer index
  function automatic void index_word(input int n, input int seq);
    int slot;
    int entry;
    slot = index_slot(sent[n][seq][63:0]);
    for (int probe = 0; probe < INDEX_SIZE; probe++) begin
      entry = sent_index[n][slot];
      if (entry == 0 || sent[n][entry - 1] == sent[n][seq]) begin
        sent_index[n][slot] = seq + 1;
        return;
      end
      slot = (slot + 1) % INDEX_SIZE;
    end
  endfunction

  // latest index of a sent data word, or -1
  function automatic int sent_seq(input int n, input bit [71:0] word);
    int slot;
    int entry;
    if (word[71:64] != 8'h00)
      return -1;
    slot = index_slot(word[63:0]);
    for (int probe = 0; probe < INDEX_SIZE; probe++) begin
      entry = sent_index[n][slot];
      if (entry == 0)
        return -1;
      if (sent[n][entry - 1] == word)
        return entry - 1;
      slot = (slot + 1) % INDEX_SIZE;
    end
    return -1;
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic longint xor_key(input int n, input int k, input int pos);
    return (longint'(n) << 40) | (longint'(k) << 8) | longint'(pos);
  endfunction

  // framer word generation
  // basic frames of 96 words: 96 mod 80 moves the frame start 16 words per codeword
  function automatic bit [71:0] hyper_word(input int n, input int index);
    int frame;
    int pos;
    bit [63:0] payload;
    frame = index / 96;
    pos = index % 96;
    payload = random64();
    if (pos == 0)
      return {8'h01, payload[63:8], (frame % 3 == n % 3) ? 8'hFB : 8'h9C};
    if (pos == 1 + (frame * 7) % 90)
      return {8'h01, payload[63:8], 8'h9C};
    if (pos == 2 + (frame * 13) % 89)
      return IDLE_WORD;
    if (pos >= 40 + (frame * 5) % 37 && pos < 44 + (frame * 5) % 37) begin
      case ((pos + frame) % 4)
        0: return {8'h01, payload[63:8], 8'h9C};
        1: return {8'hFF, 64'h07FE0707079C0707};
        2: return {8'h01, payload[63:8], 8'hFB};
        default: return {8'h10, payload};
      endcase
    end
    if ($urandom % 50 == 0)
      return {8'h01, payload[63:8], 8'h9C};
    if ($urandom % 80 == 0)
      return {8'h03, payload[63:8], 8'hFB};
    return {8'h00, payload};
  endfunction

  function automatic bit [71:0] next_data_word(input int n);
    bit [71:0] word;
    case (traffic[n])
      TR_KAT: begin
        if (kat_index[n] < 240) begin
          word = kat_words[kat_index[n]];
          kat_index[n]++;
        end else begin
          word = hyper_word(n, generated[n]);
        end
      end
      TR_HYPER: word = hyper_word(n, generated[n]);
      default: word = {8'h00, random64()};
    endcase
    generated[n]++;
    return word;
  endfunction

  function automatic bit [63:0] make_request(input int n, input bit [7:0] opcode, input bit [7:0] address,
                                             input bit [31:0] value);
    bit [7:0] tag;
    tag = 8'(tag_next[n]);
    for (int i = 0; i < 256 && request_state[n][tag] == REQ_ISSUED; i++)
      tag = tag + 8'd1;
    tag_next[n] = (int'(tag) + 1) % 256;
    return {tag, value, address, opcode, 8'h5C};
  endfunction

  function automatic bit [63:0] random_request(input int n);
    int choice;
    bit [7:0] address;
    choice = $urandom % 16;
    address = 8'($urandom % 6);
    case (choice)
      0, 1, 2, 3, 4, 5: return make_request(n, 8'h01, address, $urandom);
      6, 7: return make_request(n, 8'h01, 8'h02, 0);
      8: return make_request(n, 8'h02, 8'h00, 32'h3);
      9: return make_request(n, 8'h02, 8'h00, 32'hFFFF_FFFF);
      10: return make_request(n, 8'h02, 8'h00, 32'h1);
      11: return make_request(n, 8'h02, 8'(1 + $urandom % 5), $urandom);
      12: return make_request(n, 8'h01, 8'(6 + $urandom % 250), 0);
      13: return make_request(n, 8'h02, 8'(6 + $urandom % 250), $urandom);
      14: return make_request(n, 8'(3 + $urandom % 253), address, $urandom);
      default: return make_request(n, 8'h00, address, 0);
    endcase
  endfunction

  // expected response for a request executed against the register model
  function automatic bit [63:0] expected_response(input int n, input bit [63:0] request, output bit value_known);
    bit [7:0] opcode;
    bit [7:0] address;
    bit [31:0] value;
    bit [7:0] tag;
    opcode = request[15:8];
    address = request[23:16];
    value = request[55:24];
    tag = request[63:56];
    value_known = 1;
    if (address > 8'h05 || (opcode != 8'h01 && opcode != 8'h02) || (opcode == 8'h02 && address != 8'h00))
      return {tag, 32'h0, address, 8'h80, 8'h5C};
    if (opcode == 8'h02)
      return {tag, 30'h0, value[1:0], address, 8'h82, 8'h5C};
    if (address == 8'h00)
      return {tag, 30'h0, 2'(control_model[n]), address, 8'h81, 8'h5C};
    if (address == 8'h01) begin
      value_known = status_expect[n] >= 0;
      return {tag, 31'h0, 1'(status_expect[n] == 1), address, 8'h81, 8'h5C};
    end
    value_known = 0;
    return {tag, 32'h0, address, 8'h81, 8'h5C};
  endfunction

  task automatic request_taken(input int n, input bit [63:0] data, input bit [63:0] expected, input bit exact);
    bit [7:0] tag;
    tag = data[63:56];
    if (request_state[n][tag] == REQ_ISSUED)
      fail($sformatf("link %0d tag %02x reused while unresolved", n, tag));
    request_state[n][tag] = REQ_ISSUED;
    request_data[n][tag] = data;
    request_expected[n][tag] = expected;
    request_exact[n][tag] = exact;
    request_edge[n][tag] = h_count;
    if (outstanding[n] < 0)
      outstanding[n] = tag;
    // a link enable restarts the datapath, so older words must never come out
    if (data[15:8] == 8'h02 && data[23:16] == 8'h00 && data[24] && control_model[n][0] == 1'b0) begin
      resync_min_seq[n] = sent_count[n];
      enable_watch[n] = 1;
      enable_take[n] = h_count;
      enable_fall[n] = -1;
    end
  endtask

  // every request issued before an answered one is resolved when that answer arrives
  task automatic settle_requests(input int n, input longint before_edge, input longint answer_edge);
    for (int tag = 0; tag < 256; tag++) begin
      if (request_state[n][tag] == REQ_ISSUED && request_edge[n][tag] < before_edge) begin
        request_state[n][tag] = REQ_DONE;
        discarded[n]++;
        if (request_edge[n][tag] > answer_edge - 1)
          fail($sformatf("link %0d request tag %02x taken at clk_h %0d after the response at %0d, never answered",
                         n, tag, request_edge[n][tag], answer_edge));
      end
    end
  endtask

  task automatic response_seen(input int n, input bit [63:0] data);
    bit [7:0] tag;
    bit [63:0] request;
    bit [63:0] expected;
    bit known;
    longint wait_cycles;
    tag = data[63:56];
    last_response[n] = data;
    if (request_state[n][tag] != REQ_ISSUED) begin
      fail($sformatf("link %0d response %016x with no open request", n, data));
      return;
    end
    request = request_data[n][tag];
    if (request_edge[n][tag] <= last_answer_request[n])
      fail($sformatf("link %0d response tag %02x out of order", n, tag));
    // the order is free for a request taken in the two clk_h cycles before the previous launch edge
    if (last_answer_edge[n] >= 0 && request_edge[n][tag] < last_answer_edge[n] - 3)
      fail($sformatf("link %0d request tag %02x executed while a response was pending (taken %0d, previous answer %0d)",
                     n, tag, request_edge[n][tag], last_answer_edge[n]));
    settle_requests(n, request_edge[n][tag], last_answer_edge[n]);
    wait_cycles = h_count - request_edge[n][tag];
    if (wait_cycles > response_wait_max)
      response_wait_max = int'(wait_cycles);
    if (wait_cycles > RESPONSE_LIMIT)
      fail($sformatf("link %0d response tag %02x after %0d clk_h cycles", n, tag, wait_cycles));
    request_state[n][tag] = REQ_DONE;
    last_answer_edge[n] = h_count;
    last_answer_request[n] = request_edge[n][tag];
    outstanding[n] = -1;
    answered[n]++;

    expected = expected_response(n, request, known);
    if (request_exact[n][tag] && data != request_expected[n][tag])
      fail($sformatf("link %0d response %016x, vector expects %016x", n, data, request_expected[n][tag]));
    if (data[23:0] != expected[23:0] || data[63:56] != expected[63:56])
      fail($sformatf("link %0d response %016x to request %016x, expected status/address/tag of %016x",
                     n, data, request, expected));
    else if (known && data != expected)
      fail($sformatf("link %0d response %016x to request %016x, expected %016x", n, data, request, expected));
    else if (!known && data[15:8] == 8'h81 && request[23:16] >= 8'h02 && data[55:40] != 16'h0)
      fail($sformatf("link %0d counter read %016x has bits above 15", n, data));

    // register model
    if (data[15:8] == 8'h82 && request[23:16] == 8'h00) begin
      if (control_model[n][1] != request[25])
        fec_quiet_until[n] = h_count + 800;
      control_model[n] = int'(request[25:24]);
    end
    if (data[15:8] == 8'h81 && request[23:16] >= 8'h02 && request[23:16] <= 8'h05)
      counter_reads[n][request[23:16] - 2] += longint'(data[39:24]);
  endtask

  // transmit framer, one clk_h edge
  task automatic framer_tx(input int n, input longint t);
    if (release_wait[n] && reset_phase[n] == 2 && s_ready[n]) begin
      longint r;
      longint q;
      r = h_time_previous;
      q = -1;
      for (longint j = q_count - 1; j >= q_count - 8 && j >= 0; j--)
        if (q_history[j % 8] == r)
          q = j;
      if (q < 0)
        fail($sformatf("link %0d release edge at clk_f %0d is not a clk_q edge", n, r));
      release_q[n] = q;
      release_wait[n] = 0;
      if (trace)
        $display("trace %0d link %0d release at clk_f %0d, clk_q edge %0d", t, n, r, q);
      reset_phase[n] = 0;
      if (n == 0 && release_r < 0)
        release_r = r;
      if (traffic[n] != TR_NONE && !(drive_valid[n] && !drive_request[n]))
        fail($sformatf("link %0d no data word offered at release", n));
      first_seq_after_release[n] = sent_count[n];
    end
    if (reset_phase[n] == 1 && s_ready[n])
      fail($sformatf("link %0d fr_tx_ready high in reset", n));
    if (enable_watch[n])
      enable_edge(n);
    if (release_wait[n] && reset_phase[n] == 2 && h_count == release_h[n] + 64)
      fail($sformatf("link %0d fr_tx_ready still low 64 clk_h cycles after the reset pin rose", n));
    if (reset_phase[n] == 3)
      return;
    if (disabled_check[n] && !s_ready[n])
      fail($sformatf("link %0d fr_tx_ready low while disabled", n));

    if (drive_valid[n] && s_ready[n] && reset_phase[n] == 0) begin
      if (drive_request[n]) begin
        request_t item;
        item = request_ring[n][request_head[n] % 64];
        request_head[n]++;
        request_taken(n, item.data, item.expected, item.exact);
      end else begin
        bit [71:0] word;
        word = drive_word[n];
        if (sent_count[n] >= SENT_MAX)
          $fatal(1, "sent word store full");
        sent[n][sent_count[n]] = word;
        sent_edge[n][sent_count[n]] = int'(h_count);
        sent_count[n]++;
        if (word[71:64] == 8'h00)
          index_word(n, sent_count[n] - 1);
      end
      drive_valid[n] = 0;
      drive_request[n] = 0;
    end

    if (withhold[n] && !drive_valid[n] && s_ready[n] && reset_phase[n] == 0)
      withheld_ready[n]++;

    if (!drive_valid[n]) begin
      if (req_policy[n] == RP_EVERY && reset_phase[n] == 0) begin
        request_t item;
        item.data = random_request(n);
        item.expected = 0;
        item.exact = 0;
        request_head[n]--;
        request_ring[n][request_head[n] % 64] = item;
        drive_request[n] = 1;
        drive_word[n] = {8'h01, item.data};
        drive_valid[n] = 1;
      end else if ((request_tail[n] - request_head[n]) > 0 && (outstanding[n] < 0 || force_request[n]) && reset_phase[n] == 0) begin
        drive_request[n] = 1;
        drive_word[n] = {8'h01, request_ring[n][request_head[n] % 64].data};
        drive_valid[n] = 1;
        force_request[n] = 0;
      end else if (traffic[n] != TR_NONE && !withhold[n]) begin
        drive_request[n] = 0;
        drive_word[n] = next_data_word(n);
        drive_valid[n] = 1;
      end
    end
  endtask

  // fr_tx_ready falls at the clk_h edge after the execution edge of an enable and rises at the release
  task automatic enable_edge(input int n);
    if (enable_take[n] < 0)
      return;
    if (enable_fall[n] < 0) begin
      if (s_ready[n])
        return;
      enable_fall[n] = h_time_previous;
      enable_exec[n] = h_history[(h_count - 3) % 8];
      if (h_count - 2 - enable_take[n] < 1 || h_count - 2 - enable_take[n] > 2)
        fail($sformatf("link %0d enable taken at clk_h %0d, fr_tx_ready low from clk_h %0d", n, enable_take[n],
                       h_count - 1));
    end else if (s_ready[n]) begin
      longint r;
      longint q;
      int phase;
      r = h_time_previous;
      q = -1;
      for (longint j = q_count - 1; j >= q_count - 8 && j >= 0; j--)
        if (q_history[j % 8] == r)
          q = j;
      if (trace)
        $display("trace %0d link %0d release after an enable executed at clk_f %0d, fr_tx_ready low at %0d", r, n,
                 enable_exec[n], enable_fall[n]);
      if (q < 0)
        fail($sformatf("link %0d release after enable at clk_f %0d is not a clk_q edge", n, r));
      release_q[n] = q;

      // the gates open on the clk_f edge after the execution edge at the earliest, and R is 8 cycles later or more
      phase = 1;
      for (int j = 0; j < 8; j++)
        if (q_history[j] == enable_exec[n])
          phase = 0;
      enable_phases[n][phase] = 1'b1;
      if (r - enable_exec[n] < 9)
        fail($sformatf("link %0d release %0d clk_f cycles after the enable was executed", n, r - enable_exec[n]));
      if (enable_offset[n][phase] < 0)
        enable_offset[n][phase] = r - enable_exec[n];
      else if (enable_offset[n][phase] != r - enable_exec[n])
        fail($sformatf("link %0d release %0d clk_f cycles after an enable, earlier %0d", n, r - enable_exec[n],
                       enable_offset[n][phase]));
      enable_watch[n] = 0;
    end
  endtask

  // anchor of the codeword holding a word seen at time t
  task automatic find_anchor(input int n, input longint t, output longint at, output int k);
    at = -1;
    k = -1;
    for (int i = 0; i < 32; i++) begin
      if (anchor_count[n] > i) begin
        int slot;
        slot = (anchor_count[n] - 1 - i) % 32;
        if (anchor_time[n][slot] < t && anchor_time[n][slot] > at) begin
          at = anchor_time[n][slot];
          k = anchor_k[n][slot];
        end
      end
    end
  endtask

  task automatic check_latency(input int n, input longint latency, input bit announce);
    if (latency <= 0 || latency > LATENCY_LIMIT)
      fail($sformatf("link %0d receive latency %0d clk_f cycles", n, latency));
    else if (latency != RX_LATENCY)
      fail($sformatf("link %0d receive latency %0d clk_f cycles, the schedule gives %0d at %0d links", n, latency,
                     RX_LATENCY, LINKS));
    if (latency_ref < 0)
      latency_ref = latency;
    else if (latency != latency_ref)
      fail($sformatf("link %0d receive latency %0d, earlier %0d", n, latency, latency_ref));
    if (announce && print_latency)
      $display("FIGURE rx_latency_cycles %0d", latency);
  endtask

  task automatic check_pattern(input int n, input int pos, input longint offset);
    if (!pattern_known)
      return;
    if (offset != pattern_ref[pos])
      fail($sformatf("link %0d word %0d of a codeword %0d clk_f cycles after its anchor, pattern has %0d",
                     n, pos, offset, pattern_ref[pos]));
  endtask

  function automatic bit [71:0] expected_loop_word(input int n, input int seq, input int k, input int pos);
    bit [71:0] word;
    word = decoded(sent[n][seq]);
    if (message_xor.exists(xor_key(n, k, pos)))
      word[63:0] = word[63:0] ^ message_xor[xor_key(n, k, pos)];
    return word;
  endfunction

  // identify a buffered codeword against the sent stream
  task automatic try_resync(input int n);
    int found;
    int first;
    int k;
    bit good;
    longint at;
    found = -1;
    first = -1;
    for (int p = 0; p < CW_WORDS && found < 0; p++) begin
      int seq;
      seq = sent_seq(n, rx_buffer[n][p]);
      if (seq >= 0) begin
        found = p;
        first = seq - p;
      end
    end
    find_anchor(n, rx_buffer_time[n][0], at, k);
    good = found >= 0 && first >= 0 && first + CW_WORDS <= sent_count[n] && k >= 0;
    if (good)
      for (int p = 0; p < CW_WORDS; p++)
        if (rx_buffer[n][p] != expected_loop_word(n, first + p, k, p))
          good = 0;
    if (good && first < resync_min_seq[n]) begin
      fail($sformatf("link %0d delivered word %0d that was sent baseline the link was enabled", n, first));
      good = 0;
    end
    // only a loopback at A_init locks on the first candidate, codeword 0
    if (good && first_seq_after_release[n] >= 0 && loop_bits[n] == 0 && loop_words[n] == 0 &&
        first != first_seq_after_release[n] + CW_WORDS) begin
      fail($sformatf("link %0d first delivered codeword starts with word %0d, expected %0d (first word after release + 80)",
                     n, first, first_seq_after_release[n] + CW_WORDS));
    end
    if (good && frame_base[n] != -999999 && first - CW_WORDS * k != frame_base[n]) begin
      fail($sformatf("link %0d codeword %0d starts with word %0d, frame base %0d", n, k, first, frame_base[n]));
      good = 0;
    end
    if (!good) begin
      if (garbage_allow[n] > 0) begin
        garbage_allow[n]--;
        garbage_seen[n]++;
      end else begin
        int bad;
        bad = -1;
        if (found >= 0 && first >= 0 && first + CW_WORDS <= sent_count[n] && k >= 0)
          for (int p = CW_WORDS - 1; p >= 0; p--)
            if (rx_buffer[n][p] != expected_loop_word(n, first + p, k, p))
              bad = p;
        if (bad >= 0)
          fail($sformatf("link %0d codeword %0d (sent words %0d..) word %0d: got %018x, expected %018x",
                         n, k, first, bad, rx_buffer[n][bad], expected_loop_word(n, first + bad, k, bad)));
        else
          fail($sformatf("link %0d delivered a codeword that matches no sent codeword (first word %018x, anchor of codeword %0d)",
                         n, rx_buffer[n][0], k));
      end
      return;
    end
    if (frame_base[n] == -999999)
      frame_base[n] = first - CW_WORDS * k;
    first_seq_after_release[n] = -1;
    rx_synced[n] = 1;
    rx_next_seq[n] = first + CW_WORDS;
    rx_k[n] = k;
    garbage_allow[n] = 0;
    garbage_from_k[n] = -1;
    resyncs[n]++;
    check_latency(n, rx_buffer_time[n][0] - at, 1);
    if (!pattern_known) begin
      for (int p = 0; p < CW_WORDS; p++)
        pattern_ref[p] = rx_buffer_time[n][p] - at;
      pattern_known = 1;
    end
    for (int p = 0; p < CW_WORDS; p++)
      check_pattern(n, p, rx_buffer_time[n][p] - at);
    last_codeword_time[n] = rx_buffer_time[n][0];
    last_codeword_k[n] = k;
  endtask

  task automatic codeword_start(input int n, input longint t, input int k_expected);
    longint at;
    int k;
    find_anchor(n, t, at, k);
    rx_anchor[n] = at;
    if (k != k_expected)
      fail($sformatf("link %0d delivered codeword %0d where codeword %0d was expected", n, k, k_expected));
    check_latency(n, t - at, 0);
    if (last_codeword_k[n] == k - 1 && last_codeword_time[n] >= 0) begin
      if (t - last_codeword_time[n] != CW_CYCLES)
        fail($sformatf("link %0d codewords %0d clk_f cycles apart", n, t - last_codeword_time[n]));
      interval_count[n]++;
      if (t - last_codeword_time[n] > interval_max)
        interval_max = t - last_codeword_time[n];
    end
    last_codeword_time[n] = t;
    last_codeword_k[n] = k;
  endtask

  task automatic data_word(input int n, input bit [71:0] word, input longint t);
    int pos;
    pos = rx_pos[n];
    delivered_words[n]++;
    if (pos == 0) begin
      longint at;
      int k;
      find_anchor(n, t, at, k);
      if (trace)
        $display("trace %0d link %0d codeword %0d delivered from anchor %0d", t, n, k, at);
      start_k_log[n][start_k_count[n] % 64] = k;
      start_k_count[n]++;
    end
    case (rx_mode[n])
      RX_OFF: fail($sformatf("link %0d delivered word %018x while no lock is possible", n, word));
      RX_IGNORE: ;
      RX_IDLE: begin
        if (pos == 0 && !rx_synced[n]) begin
          longint at;
          int k;
          find_anchor(n, t, at, k);
          rx_synced[n] = 1;
          rx_k[n] = k;
          rx_anchor[n] = at;
          last_codeword_time[n] = t;
          last_codeword_k[n] = k;
          check_latency(n, t - at, 1);
        end else if (pos == 0) begin
          rx_k[n]++;
          codeword_start(n, t, rx_k[n]);
        end else begin
          check_pattern(n, pos, t - rx_anchor[n]);
        end
        if (word != IDLE_WORD && h_count > fec_quiet_until[n] && control_model[n][1])
          fail($sformatf("link %0d delivered %018x on an idle line", n, word));
      end
      RX_VECTOR: begin
        int index;
        if (pos == 0) begin
          rx_k[n]++;
          if (!rx_synced[n]) begin
            longint at;
            int k;
            find_anchor(n, t, at, k);
            rx_synced[n] = 1;
            if (k != rx_k[n])
              fail($sformatf("link %0d first delivered codeword is %0d, expected %0d", n, k, rx_k[n]));
            rx_anchor[n] = at;
            check_latency(n, t - at, 1);
            last_codeword_time[n] = t;
            last_codeword_k[n] = k;
          end else begin
            codeword_start(n, t, rx_k[n]);
          end
        end else begin
          check_pattern(n, pos, t - rx_anchor[n]);
        end
        index = (rx_k[n] - 1) * CW_WORDS + pos;
        if (rx_k[n] <= vector_end_cw[n]) begin
          bit [71:0] expected;
          expected = vector_nofec[n] ? vec_words_nofec[index] : vec_words[index];
          if (word != expected)
            fail($sformatf("link %0d codeword %0d word %0d: got %018x, vector %018x", n, rx_k[n], pos, word,
                           expected));
        end
      end
      RX_LOOP: begin
        if (rx_synced[n] && pos == 0 && garbage_from_k[n] >= 0 && rx_k[n] + 1 >= garbage_from_k[n]) begin
          rx_synced[n] = 0;
          last_codeword_k[n] = -10;
        end
        if (!rx_synced[n]) begin
          rx_buffer[n][pos] = word;
          rx_buffer_time[n][pos] = t;
          if (pos == CW_WORDS - 1)
            try_resync(n);
        end else begin
          bit [71:0] expected;
          if (pos == 0) begin
            rx_k[n]++;
            codeword_start(n, t, rx_k[n]);
          end else begin
            check_pattern(n, pos, t - rx_anchor[n]);
          end
          if (allow_idle[n] && word == IDLE_WORD && decoded(sent[n][rx_next_seq[n]]) != IDLE_WORD) begin
            idle_words[n]++;
            if (idle_seq[n] != rx_next_seq[n])
              idle_places[n]++;
            idle_seq[n] = rx_next_seq[n];
          end else begin
            // with no idle tolerated, sent word s sits in line slot s - frame_base
            if (strict_place[n] && rx_next_seq[n] - frame_base[n] != CW_WORDS * rx_k[n] + pos)
              fail($sformatf("link %0d sent word %0d in line slot %0d, expected slot %0d", n, rx_next_seq[n],
                             CW_WORDS * rx_k[n] + pos, rx_next_seq[n] - frame_base[n]));
            if (rx_next_seq[n] >= sent_count[n])
              fail($sformatf("link %0d delivered more words than were sent", n));
            else begin
              expected = expected_loop_word(n, rx_next_seq[n], rx_k[n], pos);
              if (word != expected && word == IDLE_WORD && !allow_idle[n])
                fail($sformatf("link %0d codeword %0d word %0d: idle block in the place of sent word %0d (%018x)",
                               n, rx_k[n], pos, rx_next_seq[n], expected));
              else if (word != expected)
                fail($sformatf("link %0d codeword %0d word %0d (sent word %0d): got %018x, expected %018x",
                               n, rx_k[n], pos, rx_next_seq[n], word, expected));
              else if (word[71:64] == 8'h01 && word[7:0] == 8'hFB)
                hyper_starts[n]++;
              else if (word[71:64] == 8'h01 && word[7:0] == 8'h9C)
                cpri_words[n]++;
            end
            rx_next_seq[n]++;
          end
        end
      end
      default: ;
    endcase
    rx_pos[n] = (pos + 1) % CW_WORDS;
    if (rx_pos[n] == 0)
      delivered_codewords[n]++;
  endtask

  // receive framer, one clk_h edge
  task automatic framer_rx(input int n, input longint t);
    bit [63:0] data;
    bit [7:0] ctrl;
    data = s_rx_data[64*n +: 64];
    ctrl = s_rx_ctrl[8*n +: 8];
    if (trace && s_rx_valid[n])
      $display("trace %0d link %0d rx %02x %016x", t, n, ctrl, data);
    if (reset_phase[n] == 3)
      return;
    if (!s_rx_valid[n]) begin
      if (data != 64'h0 || ctrl != 8'h0)
        fail($sformatf("link %0d fr_rx_data/ctrl %02x %016x while fr_rx_valid is low", n, ctrl, data));
      return;
    end
    if (reset_phase[n] == 1 || reset_phase[n] == 2)
      fail($sformatf("link %0d fr_rx_valid high in reset", n));
    if (rx_ignore[n] || reset_phase[n] != 0)
      return;
    if (ctrl == 8'h01 && data[7:0] == 8'h5C)
      response_seen(n, data);
    else
      data_word(n, {ctrl, data}, t);
  endtask

  always @(posedge clk_h_out) begin
    longint t;
    t = cycle_now();
    if (h_time >= 0 && t - h_time < 2)
      fail($sformatf("clk_h_out rose %0d clk_f cycles after the previous rise", t - h_time));
    if (release_time >= 0 && t >= release_time + 8 && t <= release_time + 40)
      release_h_rises |= longint'(1) << (t - release_time - 8);
    h_history[h_count % 8] = t;
    h_time_previous = h_time;
    h_time = t;
    h_count++;
    for (int n = 0; n < LINKS; n++) begin
      framer_rx(n, t);
      framer_tx(n, t);
    end
    h_drive_pending = 1;
  end

  // line errors for one codeword
  task automatic plan_errors(input int n, input int k);
    int count;
    int position;
    for (int s = 0; s < SYMBOLS; s++)
      error_symbol[n][s] = 10'h0;
    if (error_plan[n] == EP_NONE || k < error_from[n] || k > error_to[n])
      return;
    case (error_plan[n])
      EP_CORRECTABLE: begin
        count = ($urandom % 8 == 0) ? 0 : 1 + $urandom % 7;
        if (k >= seven_from[n])
          count = 7;
        // seven errors, one of them in symbol 1, which the Chien search tests straight from the solver result
        if (k >= seven_from[n])
          error_symbol[n][1] = 10'(1 + $urandom % 1023);
        for (int e = (k >= seven_from[n]) ? 1 : 0; e < count; e++) begin
          do begin
            case ($urandom % 8)
              0: position = MESSAGE_SYMBOLS + $urandom % 14;
              1: position = (k % 2) ? 0 : SYMBOLS - 1;
              default: position = $urandom % SYMBOLS;
            endcase
          end while (error_symbol[n][position] != 10'h0);
          error_symbol[n][position] = 10'(1 + $urandom % 1023);
        end
      end
      EP_PARITY: begin
        count = 1 + $urandom % 7;
        for (int e = 0; e < count; e++) begin
          do position = MESSAGE_SYMBOLS + $urandom % 14;
          while (error_symbol[n][position] != 10'h0);
          error_symbol[n][position] = 10'(1 + $urandom % 1023);
        end
      end
      EP_MESSAGE_BITS: begin
        // a payload bit j <= 5 of an all-data block flips descrambled bits j, j+39 and j+58 of that block
        count = 0;
        for (int block = 0; block < 20; block++) begin
          if ($urandom % 4 == 0 && count < 5) begin
            int word_index;
            int bit_index;
            int message_bit;
            word_index = $urandom % 4;
            bit_index = $urandom % 6;
            message_bit = 257 * block + 1 + 64 * word_index + bit_index;
            if (error_symbol[n][message_bit / 10] == 10'h0) begin
              error_symbol[n][message_bit / 10] = 10'(1 << (message_bit % 10));
              message_xor[xor_key(n, k, 4 * block + word_index)] =
                (64'h1 << bit_index) | (64'h1 << (bit_index + 39)) | (64'h1 << (bit_index + 58));
              count++;
            end
          end
        end
        for (int e = 0; e < 2; e++) begin
          do position = MESSAGE_SYMBOLS + $urandom % 14;
          while (error_symbol[n][position] != 10'h0);
          error_symbol[n][position] = 10'(1 + $urandom % 1023);
          count++;
        end
      end
      default: ;
    endcase
    injected_symbols[n] += count;
    if (count > 0)
      injected_codewords[n]++;
  endtask

  function automatic bit [79:0] error_mask(input int n, input int word_index);
    bit [79:0] mask;
    for (int i = 0; i < 8; i++)
      mask[10*i +: 10] = error_symbol[n][8*word_index + i];
    return mask;
  endfunction

  // line side of one link at one clk_q edge
  task automatic line_edge(input int n, input longint t, output bit [79:0] rx);
    bit [79:0] tx;
    bit [79:0] current;
    bit current_last;
    int current_k;
    bit rx_last;
    int rx_k_last;
    int word_index;

    if (anchor_pending[n]) begin
      if (trace)
        $display("trace %0d link %0d anchor of codeword %0d", t, n, anchor_pending_k[n]);
      anchor_time[n][anchor_count[n] % 32] = t;
      anchor_k[n][anchor_count[n] % 32] = anchor_pending_k[n];
      anchor_count[n]++;
      anchor_pending[n] = 0;
    end

    tx = s_pma_tx[80*n +: 80];
    if ((reset_phase[n] == 1 || reset_phase[n] == 2 || tx_zero_check[n]) && tx != 80'h0)
      fail($sformatf("link %0d pma_tx_data not zero in reset or while disabled", n));

    // transmit frame
    case (tx_state[n])
      TX_WAIT_ZERO: if (tx == 80'h0) tx_state[n] = TX_WAIT_START;
      TX_WAIT_START: begin
        if (tx != 80'h0) begin
          if (trace)
            $display("trace %0d link %0d first transmit word at clk_q edge %0d, release %0d", t, n, q_count,
                     release_q[n]);
          tx_state[n] = TX_RUN;
          tx_word[n] = 0;
          // q_count already counts this edge, and the word sampled here was loaded one edge earlier
          if (release_q[n] >= 0 && q_count - 2 != release_q[n] + 16)
            fail($sformatf("link %0d first codeword word loaded %0d clk_q edges after release, expected 16",
                           n, q_count - 2 - release_q[n]));
          if (line_mode[n] == LINE_VECTOR_ARMED) begin
            line_mode[n] = LINE_VECTOR;
            vector_line[n] = vector_start_cw[n] * CW_PMA;
          end
        end
      end
      default: tx_word[n]++;
    endcase

    current = tx;
    current_last = 0;
    current_k = -1;
    if (tx_state[n] == TX_RUN) begin
      current_k = tx_word[n] / CW_PMA;
      word_index = tx_word[n] % CW_PMA;
      if (word_index == 0)
        plan_errors(n, current_k);
      current = tx ^ error_mask(n, word_index);
      current_last = word_index == CW_PMA - 1;
      if (kat_check[n] && tx_word[n] < 198 && tx != kat_pma[tx_word[n]])
        fail($sformatf("link %0d pma_tx_data word %0d: got %020x, vector %020x", n, tx_word[n], tx,
                       kat_pma[tx_word[n]]));
    end

    // whole words of line delay ahead of the bit delay
    if (loop_words[n] > 0) begin
      int slot;
      slot = delay_count[n] % 128;
      delay_word[n][slot] = current;
      delay_last[n][slot] = current_last;
      delay_k[n][slot] = current_k;
      slot = (delay_count[n] + 128 - loop_words[n]) % 128;
      if (delay_count[n] >= loop_words[n]) begin
        current = delay_word[n][slot];
        current_last = delay_last[n][slot];
        current_k = delay_k[n][slot];
      end else begin
        current = 80'h0;
        current_last = 0;
        current_k = -1;
      end
      delay_count[n]++;
    end

    rx = 80'h0;
    rx_last = 0;
    rx_k_last = -1;
    case (line_mode[n])
      LINE_LOOP, LINE_ZERO: begin
        if (loop_bits[n] == 0) begin
          rx = current;
          rx_last = current_last;
          rx_k_last = current_k;
        end else begin
          rx = (current << loop_bits[n]) | (loop_previous[n] >> (80 - loop_bits[n]));
          rx_last = loop_previous_last[n];
          rx_k_last = loop_previous_k[n];
        end
        if (line_mode[n] == LINE_ZERO)
          rx = 80'h0;
      end
      LINE_NOISE: begin
        if ($urandom % 33 == 0)
          rx[$urandom % 80] = 1'b1;
      end
      LINE_VECTOR: begin
        int line;
        int offset;
        offset = vector_line[n] - vector_end_cw[n] * CW_PMA - CW_PMA;
        if (offset < 0)
          line = vector_line[n];
        else
          line = (((offset / CW_PMA) % 2) ? pad_second : pad_first) * CW_PMA + offset % CW_PMA;
        rx = vec_pma[line];
        rx_last = vector_line[n] % CW_PMA == CW_PMA - 1;
        rx_k_last = vector_line[n] / CW_PMA;
        vector_line[n]++;
      end
      default: ;
    endcase
    loop_previous[n] = current;
    loop_previous_last[n] = current_last;
    loop_previous_k[n] = current_k;

    if (rx_last) begin
      anchor_pending[n] = 1;
      anchor_pending_k[n] = rx_k_last;
    end

    // delay and line changes take effect after a codeword's last word, so that codeword stays whole
    if (rx_last && line_mode[n] == LINE_LOOP) begin
      if (loop_bits_request[n] >= 0) begin
        // leaving offset 0 repeats the last bit, whose anchor is already taken
        if (loop_bits[n] == 0)
          loop_previous_last[n] = 0;
        loop_bits[n] = loop_bits_request[n];
        loop_bits_request[n] = -1;
        garbage_from_k[n] = rx_k_last + 1;
        garbage_allow[n] = 8;
      end else if (zero_codewords[n] > 0) begin
        if (trace)
          $display("trace %0d link %0d zero line from codeword %0d", t, n, rx_k_last + 1);
        line_mode[n] = LINE_ZERO;
        garbage_from_k[n] = rx_k_last + 1;
        garbage_allow[n] = 8;
      end
    end else if (rx_last && line_mode[n] == LINE_ZERO && zero_codewords[n] > 0) begin
      zero_codewords[n]--;
      zero_last_k[n] = rx_k_last;
      if (zero_codewords[n] == 0)
        line_mode[n] = LINE_LOOP;
    end else if (line_request[n] >= 0 && line_mode[n] != LINE_LOOP && line_mode[n] != LINE_VECTOR) begin
      line_mode[n] = line_request[n];
      line_request[n] = -1;
      loop_previous_last[n] = 0;
    end
  endtask

  always @(posedge clk_q_out) begin
    longint t;
    bit [80*LINKS-1:0] rx_all;
    t = cycle_now();
    if (q_time >= 0 && t - q_time < 4)
      fail($sformatf("clk_q_out rose %0d clk_f cycles after the previous rise", t - q_time));
    if (release_time >= 0 && t >= release_time + 8 && t <= release_time + 40)
      release_q_rises |= longint'(1) << (t - release_time - 8);
    q_time = t;
    q_history[q_count % 8] = t;
    q_count++;
    for (int n = 0; n < LINKS; n++) begin
      bit [79:0] rx;
      line_edge(n, t, rx);
      rx_all[80*n +: 80] = rx;
    end
    rx_next = rx_all;
    q_drive_pending = 1;
  end

  always @(negedge clk_f) begin
    longint t;
    s_ready = fr_tx_ready;
    s_rx_valid = fr_rx_valid;
    s_rx_data = fr_rx_data;
    s_rx_ctrl = fr_rx_ctrl;
    s_pma_tx = pma_tx_data;

    if (h_drive_pending) begin
      for (int n = 0; n < LINKS; n++) begin
        fr_tx_valid[n] = drive_valid[n];
        fr_tx_data[64*n +: 64] = drive_valid[n] ? drive_word[n][63:0] : 64'h0;
        fr_tx_ctrl[8*n +: 8] = drive_valid[n] ? drive_word[n][71:64] : 8'h0;
      end
      h_drive_pending = 0;
    end
    if (q_drive_pending) begin
      pma_rx_data = rx_next;
      q_drive_pending = 0;
    end

    // clk_q rises only with clk_h, and both keep running in reset
    t = longint'($realtime / period_ns - 1.0);
    if (q_time == t && h_time != t)
      fail("clk_q_out rose without clk_h_out");
    if (q_time >= 0 && t - q_time > 8)
      fail($sformatf("clk_q_out has not risen for %0d clk_f cycles", t - q_time));

    if (t > (watchdog_limit > 0 ? watchdog_limit : watchdog_cycles)) begin
      $display("BENCH FAIL watchdog in run %s", test_name);
      $fatal(1, "watchdog");
    end
  end

  // state reset of one link
  task automatic link_state_reset(input int n);
    rx_pos[n] = 0;
    rx_synced[n] = 0;
    garbage_allow[n] = 0;
    garbage_from_k[n] = -1;
    rx_k[n] = 0;
    frame_base[n] = -999999;
    last_codeword_k[n] = -10;
    last_codeword_time[n] = -1;
    rx_anchor[n] = -1;
    anchor_count[n] = 0;
    anchor_pending[n] = 0;
    tx_state[n] = TX_WAIT_ZERO;
    loop_previous[n] = 80'h0;
    loop_previous_last[n] = 0;
    loop_previous_k[n] = -1;
    release_q[n] = -1;
    first_seq_after_release[n] = -1;
    outstanding[n] = -1;
    last_answer_edge[n] = -1;
    last_answer_request[n] = -1;
    for (int tag = 0; tag < 256; tag++)
      request_state[n][tag] = REQ_FREE;
    control_model[n] = 3;
    status_expect[n] = -1;
    injected_symbols[n] = 0;
    injected_codewords[n] = 0;
    for (int c = 0; c < 4; c++)
      counter_reads[n][c] = 0;
    if (drive_request[n]) begin
      drive_valid[n] = 0;
      drive_request[n] = 0;
    end
  endtask

  task automatic wait_f(input int cycles);
    repeat (cycles) @(posedge clk_f);
  endtask

  // rst_n pulse released at a fixed point of clk_f
  task automatic pulse_rst_n(input int low_cycles, input int phase_cycles);
    @(posedge clk_f);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    for (int n = 0; n < LINKS; n++)
      rx_ignore[n] = 1;
    wait_f(8);
    #(period_ns * 0.3);
    for (int n = 0; n < LINKS; n++) begin
      link_state_reset(n);
      reset_phase[n] = 1;
      rx_ignore[n] = 0;
    end
    wait_f(low_cycles - 8 + phase_cycles);
    #(period_ns * 0.3);
    release_time = cycle_now();
    release_q_rises = 0;
    release_h_rises = 0;
    release_r = -1;
    rst_n = 1'b1;
    for (int n = 0; n < LINKS; n++) begin
      reset_phase[n] = 2;
      release_wait[n] = 1;
      release_h[n] = h_count;
    end
  endtask

  task automatic pulse_rst_link(input int n, input int low_cycles);
    @(posedge clk_f);
    #(period_ns * 0.3);
    rst_link_n[n] = 1'b0;
    rx_ignore[n] = 1;
    wait_f(8);
    #(period_ns * 0.3);
    link_state_reset(n);
    reset_phase[n] = 1;
    rx_ignore[n] = 0;
    wait_f(low_cycles - 8);
    #(period_ns * 0.3);
    rst_link_n[n] = 1'b1;
    reset_phase[n] = 2;
    release_wait[n] = 1;
    release_h[n] = h_count;
  endtask

  task automatic wait_resync(input int n, input int baseline, input int limit_codewords);
    longint start;
    start = cycle_now();
    while (resyncs[n] <= baseline) begin
      #(period_ns * 8.0);
      if (cycle_now() - start > longint'(limit_codewords) * CW_CYCLES) begin
        fail($sformatf("link %0d did not deliver a matching codeword within %0d codewords", n, limit_codewords));
        return;
      end
    end
  endtask

  task automatic wait_codewords(input int n, input int count);
    int target;
    target = delivered_codewords[n] + count;
    while (delivered_codewords[n] < target)
      #(period_ns * 8.0);
  endtask

  // the first codeword must come within a few codeword periods of the release
  task automatic wait_codeword_index(input int n, input int target);
    longint start;
    start = cycle_now();
    while (rx_k[n] < target) begin
      #(period_ns * 8.0);
      if (!rx_synced[n] && cycle_now() - start > 8 * CW_CYCLES) begin
        fail($sformatf("link %0d delivered nothing within 8 codeword periods of the release", n));
        return;
      end
      if (cycle_now() - start > longint'(target + 16) * CW_CYCLES) begin
        fail($sformatf("link %0d did not reach codeword %0d", n, target));
        return;
      end
    end
  endtask

  // configuration access helpers
  task automatic issue(input int n, input bit [7:0] opcode, input bit [7:0] address, input bit [31:0] value);
    request_t item;
    item.data = make_request(n, opcode, address, value);
    item.expected = 0;
    item.exact = 0;
    request_ring[n][request_tail[n] % 64] = item;
    request_tail[n]++;
  endtask

  task automatic wait_idle(input int n);
    longint start;
    start = cycle_now();
    while ((request_tail[n] - request_head[n]) > 0 || outstanding[n] >= 0 || drive_request[n]) begin
      #(period_ns * 2.0);
      if (cycle_now() - start > 40 * CW_CYCLES) begin
        if (outstanding[n] >= 0)
          fail($sformatf("link %0d request %016x taken at clk_h %0d not answered (previous answer at %0d)", n,
                         request_data[n][outstanding[n]], request_edge[n][outstanding[n]], last_answer_edge[n]));
        else
          fail($sformatf("link %0d configuration requests not taken (fr_tx_ready %0b, %0d queued)", n, s_ready[n],
                         request_tail[n] - request_head[n]));
        return;
      end
    end
  endtask

  task automatic read_register(input int n, input bit [7:0] address, output bit [31:0] value);
    issue(n, 8'h01, address, 32'h0);
    wait_idle(n);
    value = last_response[n][55:24];
  endtask

  task automatic write_register(input int n, input bit [31:0] value);
    issue(n, 8'h02, 8'h00, value);
    wait_idle(n);
  endtask

  // reads every counter and compares the totals since the last reset
  task automatic check_counters(input int n, input longint symbols, input longint codewords,
                                input longint uncorrectable, input longint losses);
    bit [31:0] value;
    longint expected [4];
    expected[0] = symbols;
    expected[1] = codewords;
    expected[2] = uncorrectable;
    expected[3] = losses;
    for (int c = 0; c < 4; c++) begin
      read_register(n, 8'(2 + c), value);
      if (expected[c] >= 0 && counter_reads[n][c] != expected[c])
        fail($sformatf("link %0d counter %0d: reads total %0d, expected %0d", n, 2 + c, counter_reads[n][c],
                       expected[c]));
    end
  endtask

  // A request taken in the last two clk_h cycles before a launch may still be answered, up to a
  // codeword period later, so open requests get that long before they count as discarded.
  task automatic settle_all();
    for (int n = 0; n < LINKS; n++) begin
      bit open_request;
      wait_idle(n);
      open_request = 0;
      for (int tag = 0; tag < 256; tag++)
        if (request_state[n][tag] == REQ_ISSUED)
          open_request = 1;
      if (open_request)
        wait_f(2 * RESPONSE_LIMIT);
      settle_requests(n, 64'h7FFF_FFFF_FFFF_FFFF, last_answer_edge[n]);
    end
  endtask

  // run setup
  task automatic init_links();
    for (int n = 0; n < LINKS; n++) begin
      traffic[n] = TR_DATA;
      req_policy[n] = RP_QUEUE;
      line_mode[n] = LINE_LOOP;
      line_request[n] = -1;
      rx_mode[n] = RX_LOOP;
      error_plan[n] = EP_NONE;
      error_from[n] = 0;
      error_to[n] = -1;
      drive_valid[n] = 0;
      drive_request[n] = 0;
      generated[n] = 0;
      kat_index[n] = 0;
      tag_next[n] = 16 * n;
      sent_count[n] = 0;
      for (int slot = 0; slot < INDEX_SIZE; slot++)
        sent_index[n][slot] = 0;
      request_head[n] = 1 << 20;
      request_tail[n] = 1 << 20;
      force_request[n] = 0;
      answered[n] = 0;
      discarded[n] = 0;
      fec_quiet_until[n] = 0;
      reset_phase[n] = 1;
      release_wait[n] = 0;
      disabled_check[n] = 0;
      enable_watch[n] = 0;
      enable_take[n] = -1;
      enable_phases[n] = 2'b00;
      enable_offset[n][0] = -1;
      enable_offset[n][1] = -1;
      tx_zero_check[n] = 0;
      resync_min_seq[n] = 0;
      rx_ignore[n] = 0;
      kat_check[n] = 0;
      loop_bits[n] = 0;
      loop_words[n] = 0;
      delay_count[n] = 0;
      loop_bits_request[n] = -1;
      zero_codewords[n] = 0;
      zero_last_k[n] = -1;
      seven_from[n] = 1 << 30;
      vector_start_cw[n] = 0;
      vector_end_cw[n] = 0;
      vector_line[n] = 0;
      vector_nofec[n] = 0;
      resyncs[n] = 0;
      garbage_seen[n] = 0;
      delivered_codewords[n] = 0;
      start_k_count[n] = 0;
      delivered_words[n] = 0;
      idle_words[n] = 0;
      allow_idle[n] = 0;
      idle_seq[n] = -1;
      idle_places[n] = 0;
      strict_place[n] = 0;
      hyper_starts[n] = 0;
      cpri_words[n] = 0;
      withhold[n] = 0;
      withheld_ready[n] = 0;
      interval_count[n] = 0;
      link_state_reset(n);
    end
  endtask

  // power-on reset: all links come up together
  task automatic start_reset();
    rst_n = 1'b0;
    for (int n = 0; n < LINKS; n++)
      reset_phase[n] = 3;
    wait_f(12);
    for (int n = 0; n < LINKS; n++)
      reset_phase[n] = 1;
    wait_f(12);
    #(period_ns * 0.3);
    release_time = cycle_now();
    rst_n = 1'b1;
    for (int n = 0; n < LINKS; n++) begin
      reset_phase[n] = 2;
      release_wait[n] = 1;
      release_h[n] = h_count;
    end
  endtask

  task automatic wait_all_resync(input int limit_codewords);
    int baseline [LINKS];
    for (int n = 0; n < LINKS; n++)
      baseline[n] = 0;
    for (int n = 0; n < LINKS; n++)
      if (rx_mode[n] == RX_LOOP)
        wait_resync(n, baseline[n], limit_codewords);
  endtask

  // a missing vector file would leave zeros behind, so it stops the run
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot read %s (runs start from the project root)", path);
      $fatal(1, "missing vector file");
    end
    $fclose(fd);
  endtask

  // runs
  task automatic run_workload();
    start_reset();
    wait_all_resync(8);
    for (int n = 0; n < LINKS; n++)
      status_expect[n] = 1;
    wait_codewords(0, 20);
    for (int n = 0; n < LINKS; n++)
      check_counters(n, 0, 0, 0, 0);
    for (int n = 0; n < LINKS; n++) begin
      if (interval_count[n] < 15)
        fail($sformatf("link %0d only %0d codeword intervals measured", n, interval_count[n]));
    end
    $display("FIGURE codeword_cycles %0d", interval_max);
    for (int n = 0; n < LINKS; n++)
      $display("link %0d: %0d codewords, %0d words delivered, %0d idle", n, delivered_codewords[n],
               delivered_words[n], idle_words[n]);
  endtask

  task automatic run_errors();
    for (int n = 0; n < LINKS; n++) begin
      error_plan[n] = EP_CORRECTABLE;
      error_from[n] = 1;
      error_to[n] = 46;
      seven_from[n] = 31;
    end
    start_reset();
    wait_all_resync(8);
    for (int n = 0; n < LINKS; n++)
      status_expect[n] = 1;
    for (int n = 0; n < LINKS; n++)
      wait_codeword_index(n, 49);
    for (int n = 0; n < LINKS; n++) begin
      check_counters(n, injected_symbols[n], injected_codewords[n], 0, 0);
      $display("link %0d: %0d symbols corrected in %0d codewords", n, injected_symbols[n], injected_codewords[n]);
    end
  endtask

  task automatic run_uncorrectable(input int first_cw, input int last_cw, input int stream_cw);
    longint expected [4];
    for (int c = 0; c < 4; c++)
      expected[c] = 0;
    for (int cw = first_cw + 1; cw <= last_cw; cw++) begin
      bit correctable;
      int roots;
      roots = int'(vec_info[cw][3:0]);
      correctable = vec_info[cw][8];
      if (correctable) begin
        expected[0] += roots;
        if (roots > 0)
          expected[1]++;
      end else begin
        expected[2]++;
      end
    end
    begin
      longint total [4];
      for (int c = 0; c < 4; c++)
        total[c] = 0;
      for (int cw = 1; cw < stream_cw; cw++) begin
        if (vec_info[cw][8]) begin
          total[0] += vec_info[cw][3:0];
          total[1] += vec_info[cw][3:0] != 0;
        end else begin
          total[2]++;
        end
      end
      if (total[0] != vec_counts[0] || total[1] != vec_counts[1] || total[2] != vec_counts[2])
        fail("uncorrectable vector info and counts disagree");
    end
    for (int n = 0; n < LINKS; n++) begin
      line_mode[n] = LINE_VECTOR_ARMED;
      rx_mode[n] = RX_VECTOR;
      vector_start_cw[n] = first_cw;
      vector_end_cw[n] = last_cw;
      rx_k[n] = first_cw;
    end
    start_reset();
    for (int n = 0; n < LINKS; n++)
      wait_codeword_index(n, last_cw + 2);
    for (int n = 0; n < LINKS; n++)
      check_counters(n, expected[0], expected[1], expected[2], 0);
    $display("codewords %0d..%0d: %0d symbols corrected in %0d codewords, %0d uncorrectable",
             first_cw + 1, last_cw, expected[0], expected[1], expected[2]);
  endtask

  // link 1 runs with FEC off, written in the first cycles after release
  task automatic run_correctable();
    for (int n = 0; n < LINKS; n++) begin
      line_mode[n] = LINE_VECTOR_ARMED;
      rx_mode[n] = RX_VECTOR;
      vector_start_cw[n] = 0;
      vector_end_cw[n] = 86;
      rx_k[n] = 0;
    end
    pad_first = 1;
    pad_second = 86;
    vector_nofec[1] = 1;
    issue(1, 8'h02, 8'h00, 32'h1);
    start_reset();
    for (int n = 0; n < LINKS; n++)
      wait_codeword_index(n, 88);
    for (int n = 0; n < LINKS; n++)
      check_counters(n, vec_counts[0], vec_counts[1], vec_counts[2], vec_counts[3]);
    $display("codewords 1..86: %0d symbols corrected in %0d codewords", vec_counts[0], vec_counts[1]);
  endtask

  // A loop delay of 80 bits puts the last bit at offset 0 again, one PMA word later than a delay of 0.
  // Links 0 and 2 step from 0 to 80 bits and link 1 from 80 to 0, so each link passes every offset and
  // relocks once from offset 79 to 0 and once from 0 to 79.
  task automatic run_offsets();
    print_latency = 1;
    for (int n = 1; n < LINKS; n += 2)
      loop_bits[n] = 80;
    start_reset();
    wait_all_resync(400);
    for (int i = 1; i <= 80; i++) begin
      int resyncs_before [LINKS];
      for (int n = 0; n < LINKS; n++) begin
        resyncs_before[n] = resyncs[n];
        loop_bits_request[n] = (n % 2) ? 80 - i : i;
      end
      for (int n = 0; n < LINKS; n++)
        wait_resync(n, resyncs_before[n], 30);
      if (failures > 0)
        return;
    end
    for (int n = 0; n < LINKS; n++)
      check_counters(n, -1, -1, -1, 80);
  endtask

  task automatic run_config();
    bit [31:0] value;
    int discarded_before;
    for (int n = 0; n < LINKS; n++) begin
      error_plan[n] = EP_CORRECTABLE;
      error_from[n] = 2;
      error_to[n] = 41;
    end
    traffic[0] = TR_NONE;
    rx_mode[0] = RX_IDLE;
    allow_idle[1] = 1;
    start_reset();
    wait_all_resync(8);
    for (int n = 0; n < LINKS; n++)
      status_expect[n] = 1;
    req_policy[0] = RP_EVERY;

    // link 1: one request whenever none is open
    while (rx_k[1] < 40 && failures == 0) begin
      if ((request_tail[1] - request_head[1]) == 0 && outstanding[1] < 0)
        issue(1, 8'h01, 8'(($urandom % 3 == 0) ? 1 : 2 + $urandom % 4), 0);
      #(period_ns * 4.0);
    end
    req_policy[0] = RP_QUEUE;
    settle_all();

    // link 1 then takes parity errors only, so a write that lands in the free-order window and turns
    // FEC off leaves the delivered words unchanged
    while (tx_word[1] / CW_PMA <= error_to[1])
      #(period_ns * 4.0);
    error_plan[1] = EP_PARITY;
    error_from[1] = tx_word[1] / CW_PMA + 1;
    error_to[1] = error_from[1] + 35;
    wait_codeword_index(1, error_from[1] - 1);

    // link 1: a write sent while a read is pending must change nothing
    discarded_before = discarded[1];
    while (rx_k[1] < error_to[1] && failures == 0) begin
      if ((request_tail[1] - request_head[1]) == 0 && outstanding[1] < 0) begin
        if (control_model[1] != 3) begin
          issue(1, 8'h02, 8'h00, 32'h3);
        end else if ($urandom % 4 == 0) begin
          issue(1, 8'h01, 8'(($urandom % 2) ? 0 : 2), 0);
          issue(1, 8'h02, 8'h00, 32'h1);
        end
      end
      #(period_ns * 4.0);
      if (outstanding[1] >= 0 && (request_tail[1] - request_head[1]) > 0)
        force_request[1] = 1;
    end
    settle_all();
    for (int n = 0; n < LINKS; n++)
      if (control_model[n] != 3)
        write_register(n, 32'h3);
    for (int n = 0; n < LINKS; n++)
      wait_codeword_index(n, error_to[1] + 3);
    settle_all();
    for (int n = 0; n < LINKS; n++) begin
      check_counters(n, injected_symbols[n], injected_codewords[n], 0, 0);
      $display("link %0d: %0d requests answered, %0d discarded, %0d corrections", n, answered[n], discarded[n],
               injected_symbols[n]);
    end
    $display("longest response wait %0d clk_h cycles", response_wait_max);
    $display("link 1 discarded %0d writes sent while a read was pending", discarded[1] - discarded_before);
    if (discarded[0] < 100 || discarded[1] - discarded_before < 5)
      fail("too few requests met a pending response");
    read_register(1, 8'h00, value);
    if (value != 32'h3)
      fail($sformatf("link 1 control %08x after discarded writes", value));
  endtask

  // A link disabled and enabled by configuration writes: a long disable, then short ones with the enable
  // shifted by a clk_f cycle each time to reach both clk_h phases.
  task automatic disable_enable(input int n);
    bit [31:0] value;
    int baseline;
    status_expect[n] = 1;
    read_register(n, 8'h01, value);
    write_register(n, 32'h2);
    disabled_check[n] = 1;
    rx_mode[n] = RX_IGNORE;
    wait_f(24);
    tx_zero_check[n] = 1;
    rx_mode[n] = RX_OFF;
    status_expect[n] = 0;
    wait_f(3 * CW_CYCLES);
    read_register(n, 8'h01, value);
    read_register(n, 8'h00, value);
    baseline = resyncs[n];
    tx_zero_check[n] = 0;
    link_state_reset(n);
    control_model[n] = 2;
    rx_mode[n] = RX_LOOP;
    disabled_check[n] = 0;
    issue(n, 8'h02, 8'h00, 32'h3);
    wait_idle(n);
    wait_resync(n, baseline, 8);
    status_expect[n] = 1;
    read_register(n, 8'h01, value);

    for (int i = 0; i < 4; i++) begin
      write_register(n, 32'h2);
      disabled_check[n] = 1;
      rx_mode[n] = RX_IGNORE;
      wait_f(24);
      tx_zero_check[n] = 1;
      rx_mode[n] = RX_OFF;
      wait_f(40 + i);
      baseline = resyncs[n];
      tx_zero_check[n] = 0;
      link_state_reset(n);
      control_model[n] = 2;
      rx_mode[n] = RX_LOOP;
      disabled_check[n] = 0;
      issue(n, 8'h02, 8'h00, 32'h3);
      wait_idle(n);
      wait_resync(n, baseline, 8);
    end
    if (enable_phases[n] != 2'b11)
      fail($sformatf("link %0d enables executed on clk_h phases %02b only", n, enable_phases[n]));
  endtask

  task automatic run_resets();
    bit [31:0] value;
    longint phase_q;
    longint phase_h;
    longint phase_r;
    int baseline;
    start_reset();
    wait_all_resync(8);
    wait_codewords(0, 2);

    // each link reset alone in mid-traffic
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < LINKS; n++) begin
        int others [LINKS];
        longint start;
        start = cycle_now();
        for (int m = 0; m < LINKS; m++)
          others[m] = delivered_codewords[m];
        baseline = resyncs[n];
        wait_f($urandom % 37);
        pulse_rst_link(n, 20 + $urandom % 20);
        wait_resync(n, baseline, 8);
        for (int m = 0; m < LINKS; m++)
          if (m != n && !rx_synced[m])
            fail($sformatf("link %0d lost its stream during the reset of link %0d", m, n));
        wait_codewords(n, 1);
        for (int m = 0; m < LINKS; m++)
          if (m != n && delivered_codewords[m] < others[m] + (cycle_now() - start) / CW_CYCLES - 1)
            fail($sformatf("link %0d stalled during the reset of link %0d", m, n));
      end
    end

    // rst_n alone, 20 times, with divider phase and release edge compared
    phase_r = -1;
    for (int i = 0; i < 20; i++) begin
      int counts [LINKS];
      for (int n = 0; n < LINKS; n++)
        counts[n] = resyncs[n];
      pulse_rst_n(16 + $urandom % 8, $urandom % 5);
      for (int n = 0; n < LINKS; n++)
        wait_resync(n, counts[n], 8);
      if (release_r < 0)
        fail("no release seen after rst_n");
      if (phase_r < 0) begin
        phase_q = release_q_rises;
        phase_h = release_h_rises;
        phase_r = release_r - release_time;
        $display("rst_n release: clk_q_out rises %09x, clk_h_out rises %09x (bit 0 = 8 clk_f cycles after the pin), release edge +%0d",
                 phase_q, phase_h, phase_r);
      end else if (release_q_rises != phase_q || release_h_rises != phase_h || release_r - release_time != phase_r) begin
        fail($sformatf("rst_n release %0d: clk_q rises %09x, clk_h rises %09x, release +%0d; first release had %09x, %09x, +%0d",
                       i, release_q_rises, release_h_rises, release_r - release_time, phase_q, phase_h, phase_r));
      end
      wait_codewords(0, 1);
    end

    // every link disabled and enabled by configuration writes, link 1 first and link 0 last, while the
    // others run on
    for (int d = 1; d <= LINKS; d++)
      disable_enable(d % LINKS);

    // FEC off on link 0: message bit errors pass, counts and latency unchanged
    for (int c = 0; c < 4; c++)
      read_register(0, 8'(2 + c), value);
    for (int c = 0; c < 4; c++)
      counter_reads[0][c] = 0;
    injected_symbols[0] = 0;
    injected_codewords[0] = 0;
    write_register(0, 32'h1);
    error_plan[0] = EP_MESSAGE_BITS;
    error_from[0] = tx_word[0] / CW_PMA + 3;
    error_to[0] = error_from[0] + 5;
    wait_codeword_index(0, error_to[0] + 2);
    write_register(0, 32'h3);
    wait_codewords(0, 1);
    error_plan[0] = EP_CORRECTABLE;
    error_from[0] = tx_word[0] / CW_PMA + 3;
    error_to[0] = error_from[0] + 3;
    wait_codeword_index(0, error_to[0] + 2);
    check_counters(0, injected_symbols[0], injected_codewords[0], 0, 0);
  endtask

  task automatic wait_h(input int cycles);
    repeat (cycles) @(posedge clk_h_out);
  endtask

  // data words taken at clk_h edges from..to-1
  function automatic int taken_between(input int n, input longint from, input longint to);
    int count;
    count = 0;
    for (int s = sent_count[n] - 1; s >= 0 && sent_edge[n][s] >= from; s--)
      if (sent_edge[n][s] < to)
        count++;
    return count;
  endfunction

  // one request every 20 to 40 clk_h cycles on each link while the framer keeps its data word ready
  task automatic sparse_requests(input int codewords);
    longint next [LINKS];
    int issued [LINKS];
    longint start;
    start = cycle_now();
    for (int n = 0; n < LINKS; n++) begin
      next[n] = h_count + 20 + $urandom % 21;
      issued[n] = 0;
    end
    while (delivered_codewords[0] < codewords && failures == 0) begin
      wait_h(1);
      for (int n = 0; n < LINKS; n++) begin
        // requests before the lock only where the transmit vector checks the line
        if (h_count >= next[n] && reset_phase[n] == 0 && (rx_synced[n] || kat_check[n]) &&
            (request_tail[n] - request_head[n]) == 0 && outstanding[n] < 0 && !drive_request[n]) begin
          case ($urandom % 8)
            0: issue(n, 8'h02, 8'h00, 32'h3);
            1: issue(n, 8'h00, 8'h00, 32'h0);
            default: issue(n, 8'h01, 8'($urandom % 6), 32'h0);
          endcase
          issued[n]++;
          next[n] = h_count + 20 + $urandom % 21;
        end
      end
      if (cycle_now() - start > longint'(codewords + 12) * CW_CYCLES) begin
        fail($sformatf("link 0 delivered %0d of %0d codewords during sparse requests", delivered_codewords[0],
                       codewords));
        return;
      end
    end
    settle_all();
    for (int n = 0; n < LINKS; n++) begin
      $display("link %0d: %0d requests among traffic, %0d hyperframe starts and %0d control words in place", n,
               issued[n], hyper_starts[n], cpri_words[n]);
      if (issued[n] < 60 || hyper_starts[n] < 4 || cpri_words[n] < 20)
        fail($sformatf("link %0d sparse request phase too short", n));
    end
  endtask

  // The framer withholds data for some clk_h cycles and then offers a word in every ready cycle again.
  // With a full reserve on both sides, the port takes 80 words in every 132 clk_h cycles (the take schedule),
  // so over whole periods around the stretch the idle blocks on the line equal the words not taken.
  task automatic underrun_check(input int n, input int cycles);
    longint window_start;
    longint window_end;
    int periods;
    int taken;
    int expected_idles;
    int first_after;
    int gap;
    int place_ok;
    int target_seq;
    longint start;

    wait_h(2 * 132);
    window_start = h_count + 2;
    periods = 3 + (cycles + 131) / 132;
    window_end = window_start + 132 * periods;
    idle_words[n] = 0;
    idle_seq[n] = -1;
    idle_places[n] = 0;
    withheld_ready[n] = 0;
    strict_place[n] = 0;
    allow_idle[n] = 1;
    while (h_count < window_start + 132)
      wait_h(1);
    withhold[n] = 1;
    wait_h(cycles);
    withhold[n] = 0;
    while (h_count < window_end + 132 + 2)
      wait_h(1);

    // steady traffic at both ends of the window
    taken = taken_between(n, window_start, window_start + 132);
    if (taken != CW_WORDS)
      fail($sformatf("link %0d took %0d words in a codeword period before the stretch, expected 80", n, taken));
    taken = taken_between(n, window_end, window_end + 132);
    if (taken != CW_WORDS)
      fail($sformatf("link %0d took %0d words in a codeword period after the stretch, expected 80", n, taken));
    taken = taken_between(n, window_start, window_end);
    expected_idles = CW_WORDS * periods - taken;

    // the stretch is the longest pause between two words taken in the window
    first_after = -1;
    gap = 0;
    for (int s = sent_count[n] - 1; s > 0 && sent_edge[n][s - 1] >= window_start; s--)
      if (sent_edge[n][s] < window_end && sent_edge[n][s] - sent_edge[n][s - 1] > gap) begin
        gap = sent_edge[n][s] - sent_edge[n][s - 1];
        first_after = s;
      end

    // everything taken up to the window end must be delivered before the count is judged
    target_seq = sent_count[n];
    start = cycle_now();
    while (rx_next_seq[n] < target_seq && failures == 0) begin
      #(period_ns * 8.0);
      if (cycle_now() - start > 4 * CW_CYCLES) begin
        fail($sformatf("link %0d stream stopped at sent word %0d after the underrun", n, rx_next_seq[n]));
        return;
      end
    end

    // the idles sit between the last word before the stretch and the first after it, or behind sent idles
    place_ok = idle_places[n] == 1 && first_after > 0 && idle_seq[n] >= first_after;
    for (int s = first_after; place_ok && s < idle_seq[n]; s++)
      if (decoded(sent[n][s]) != IDLE_WORD)
        place_ok = 0;
    $display("link %0d: %0d clk_h cycles withheld (%0d of them ready), %0d idle blocks before sent word %0d, %0d expected",
             n, cycles, withheld_ready[n], idle_words[n], idle_seq[n], expected_idles);
    if (idle_words[n] < 1)
      fail($sformatf("link %0d sent no idle block for an underrun of %0d clk_h cycles", n, cycles));
    if (idle_words[n] != expected_idles)
      fail($sformatf("link %0d sent %0d idle blocks, %0d words short of 80 per codeword period", n, idle_words[n],
                     expected_idles));
    if (!place_ok)
      fail($sformatf("link %0d idle blocks in %0d places, last before sent word %0d, stretch ends at sent word %0d",
                     n, idle_places[n], idle_seq[n], first_after));

    // words after the idles hold their new slots
    allow_idle[n] = 0;
    frame_base[n] -= idle_words[n];
    strict_place[n] = 1;
  endtask

  task automatic run_hyperframe();
    for (int n = 0; n < LINKS; n++)
      traffic[n] = TR_HYPER;
    traffic[0] = TR_KAT;
    kat_check[0] = 1;
    start_reset();
    for (int n = 0; n < LINKS; n++)
      strict_place[n] = 1;
    sparse_requests(26);
    wait_all_resync(8);
    if (tx_word[0] < 198)
      fail("transmit vector not covered");
    for (int n = 0; n < LINKS; n++)
      status_expect[n] = 1;
    underrun_check(0, 30);
    underrun_check(1, 200);
    for (int n = 0; n < LINKS; n++)
      check_counters(n, 0, 0, 0, 0);
  endtask

  // The lock is lost at the end of the Chien search of the last bad codeword k, after the anchor of k + 1,
  // so k + 1 is delivered. Codeword k + 2 has begun by then, k + 3 gains the lock and k + 4 is delivered.
  task automatic check_loss_gap(input int n);
    int last_bad;
    int at;
    int first;
    bit good;
    last_bad = zero_last_k[n];
    first = start_k_count[n] > 64 ? start_k_count[n] - 64 : 0;
    at = -1;
    for (int j = first; j < start_k_count[n]; j++)
      if (start_k_log[n][j % 64] == last_bad + 1)
        at = j;
    good = at - 5 >= first && at + 1 < start_k_count[n];
    if (good) begin
      if (start_k_log[n][(at + 1) % 64] != last_bad + 4)
        good = 0;
      for (int d = 1; d <= 5; d++)
        if (start_k_log[n][(at - d) % 64] != last_bad + 1 - d)
          good = 0;
    end
    if (!good) begin
      string list;
      list = "";
      for (int j = (start_k_count[n] > 12 ? start_k_count[n] - 12 : 0); j < start_k_count[n]; j++)
        list = {list, $sformatf(" %0d", start_k_log[n][j % 64])};
      fail($sformatf("link %0d lock loss after bad codeword %0d: delivered codewords%s, expected up to %0d and then %0d",
                     n, last_bad, list, last_bad + 1, last_bad + 4));
    end
  endtask

  // Link 0 sees its line 64 words late, 160 bits before A_init, so its hunt goes down across two word
  // boundaries and locks on candidate 320. Link 1 meanwhile loses its lock twice on zero codewords.
  task automatic run_hunt();
    bit [31:0] value;
    loop_words[0] = 64;
    start_reset();
    wait_resync(1, 0, 8);
    for (int i = 0; i < 2; i++) begin
      int baseline;
      wait_codewords(1, 3);
      baseline = resyncs[1];
      zero_codewords[1] = 4;
      wait_resync(1, baseline, 16);
      check_loss_gap(1);
    end
    status_expect[0] = 0;
    read_register(0, 8'h01, value);
    wait_resync(0, 0, 680);
    status_expect[0] = 1;
    read_register(0, 8'h01, value);
    wait_codewords(0, 2);
    check_counters(0, 0, 0, 0, 0);
    check_counters(1, 0, 0, 0, 2);
    for (int n = 2; n < LINKS; n++)
      check_counters(n, 0, 0, 0, 0);
  endtask

  // Every link from 1 on sees a zero line and then noise, and runs the configuration vector.
  task automatic run_zeroline();
    bit [31:0] value;
    int baseline;
    for (int n = 1; n < LINKS; n++) begin
      line_mode[n] = LINE_ZERO;
      rx_mode[n] = RX_OFF;
    end
    start_reset();

    // the configuration vector runs on every link from 1 on
    for (int i = 0; i < 19; i++) begin
      for (int n = 1; n < LINKS; n++) begin
        request_t item;
        item.data = config_kat[2 * i];
        item.expected = config_kat[2 * i + 1];
        item.exact = 1;
        status_expect[n] = 0;
        request_ring[n][request_tail[n] % 64] = item;
        request_tail[n]++;
      end
      for (int n = 1; n < LINKS; n++)
        wait_idle(n);
    end
    wait_resync(0, 0, 8);
    status_expect[0] = 1;
    read_register(0, 8'h01, value);

    // four zero codewords on link 0 must end its lock, and the line then returns at the same alignment
    baseline = resyncs[0];
    zero_codewords[0] = 4;
    wait_resync(0, baseline, 16);
    check_loss_gap(0);
    if (garbage_seen[0] > 5)
      fail($sformatf("link 0 delivered %0d codewords around the zero line", garbage_seen[0]));
    status_expect[0] = 1;
    read_register(0, 8'h01, value);
    for (int n = 1; n < LINKS; n++) begin
      status_expect[n] = 0;
      read_register(n, 8'h01, value);
    end

    // the links from 1 on then see sparse bit noise, which must not lock either
    for (int n = 1; n < LINKS; n++)
      line_request[n] = LINE_NOISE;
    wait_codewords(0, 12);
    for (int n = 1; n < LINKS; n++)
      read_register(n, 8'h01, value);
    check_counters(0, 0, 0, 0, 1);
    for (int n = 1; n < LINKS; n++) begin
      check_counters(n, 0, 0, 0, 0);
      if (delivered_words[n] != 0)
        fail($sformatf("link %0d delivered %0d words from a zero or noise line", n, delivered_words[n]));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end
    init_links();
    wait (clk_f === 1'b1);
    case (test_name)
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      "errors": begin
        watchdog_cycles = 30000;
        run_errors();
      end
      "uncorrectable_a", "uncorrectable_b": begin
        watchdog_cycles = 120000;
        require_file("tests/cases/rx_uncorrectable_pma.hex");
        $readmemh("tests/cases/rx_uncorrectable_pma.hex", vec_pma);
        require_file("tests/cases/rx_uncorrectable_words.hex");
        $readmemh("tests/cases/rx_uncorrectable_words.hex", vec_words);
        require_file("tests/cases/rx_uncorrectable_info.hex");
        $readmemh("tests/cases/rx_uncorrectable_info.hex", vec_info);
        require_file("tests/cases/rx_uncorrectable_counts.hex");
        $readmemh("tests/cases/rx_uncorrectable_counts.hex", vec_counts);
        if (test_name == "uncorrectable_a")
          run_uncorrectable(0, 263, 526);
        else
          run_uncorrectable(261, 525, 526);
      end
      "uncorrectable_c": begin
        watchdog_cycles = 120000;
        require_file("tests/cases/rx_uncorrectable_dense_pma.hex");
        $readmemh("tests/cases/rx_uncorrectable_dense_pma.hex", vec_pma, 0, 22439);
        require_file("tests/cases/rx_uncorrectable_dense_words.hex");
        $readmemh("tests/cases/rx_uncorrectable_dense_words.hex", vec_words, 0, 27119);
        require_file("tests/cases/rx_uncorrectable_dense_info.hex");
        $readmemh("tests/cases/rx_uncorrectable_dense_info.hex", vec_info, 0, 339);
        require_file("tests/cases/rx_uncorrectable_dense_counts.hex");
        $readmemh("tests/cases/rx_uncorrectable_dense_counts.hex", vec_counts);
        pad_first = 338;
        pad_second = 339;
        run_uncorrectable(0, 337, 340);
      end
      "correctable": begin
        watchdog_cycles = 40000;
        require_file("tests/cases/rx_correctable_pma.hex");
        $readmemh("tests/cases/rx_correctable_pma.hex", vec_pma, 0, 5741);
        require_file("tests/cases/rx_correctable_words.hex");
        $readmemh("tests/cases/rx_correctable_words.hex", vec_words, 0, 6879);
        require_file("tests/cases/rx_correctable_words_nofec.hex");
        $readmemh("tests/cases/rx_correctable_words_nofec.hex", vec_words_nofec);
        require_file("tests/cases/rx_correctable_counts.hex");
        $readmemh("tests/cases/rx_correctable_counts.hex", vec_counts);
        run_correctable();
      end
      "offsets": begin
        watchdog_cycles = 520000;
        run_offsets();
      end
      "config": begin
        watchdog_cycles = 50000;
        run_config();
      end
      "resets": begin
        watchdog_cycles = 80000;
        run_resets();
      end
      "hyperframe": begin
        watchdog_cycles = 40000;
        require_file("tests/cases/tx_kat_words.hex");
        $readmemh("tests/cases/tx_kat_words.hex", kat_words);
        require_file("tests/cases/tx_kat_pma.hex");
        $readmemh("tests/cases/tx_kat_pma.hex", kat_pma);
        run_hyperframe();
      end
      "hunt": begin
        watchdog_cycles = 220000;
        run_hunt();
      end
      "zeroline": begin
        watchdog_cycles = 30000;
        require_file("tests/cases/config_kat.hex");
        $readmemh("tests/cases/config_kat.hex", config_kat);
        run_zeroline();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle_all();
    if (failures == 0) begin
      $display("run %s ends at clk_f cycle %0d", test_name, cycle_now());
      $display("BENCH PASS");
      running = 0;
    end else begin
      $display("BENCH FAIL %0d failures in run %s", failures, test_name);
      $fatal(1, "bench failed");
    end
  end

endmodule
