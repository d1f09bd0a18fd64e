`timescale 1ns/1ps

// the link count comes from the define LINKS (2 when undefined): 2 tests adelboden_fec, 3 adelboden_fec3
`ifndef LINKS
`define LINKS 2
`endif

module hunt_tb;

  localparam int LINKS = `LINKS;
  localparam real PERIOD_NS = 0.822;
  localparam int CODEWORD_BITS = 5280;
  localparam int CODEWORD_WORDS = 66;
  localparam int FRAMER_WORDS = 80;
  localparam int CANDIDATES = 5281;
  localparam int CANDIDATE_LIMIT = 3 * CANDIDATES;
  // receive latency of Adelboden-FEC interface, section Receive latency
  localparam int RX_LATENCY = LINKS == 2 ? 70 : 86;
  // the first word at A_init is on pma_rx_data in clk_q cycle 17, so it is captured at clk_q edge 18 after R
  localparam int FIRST_CAPTURE = 18;
  localparam int FIRST_ANCHOR = CODEWORD_WORDS - 1;
  // hunt bounds
  localparam int CANDIDATE_CYCLES = 528;
  localparam longint HUNT_BOUND = 2788368;
  localparam longint HUNT_WATCHDOG = HUNT_BOUND + 200000;
  localparam longint REFERENCE_WATCHDOG = 20000;
  localparam int RELEASE_EDGE = 21;
  localparam int RING = 128;
  localparam int CORRUPTED = 4;
  localparam int FLIP_WORD = 20;
  localparam int FLIP_BIT = 33;
  localparam int CHECKED_WORDS = 3 * FRAMER_WORDS;
  localparam int RESPONSE_LIMIT = 300;
  localparam int READS = 3;
  localparam longint READ_TIMES [READS] = '{50000, 1000000, 2000000};

  localparam int RUN_REFERENCE = 0;
  localparam int RUN_HUNT = 1;

  // hunt line delays in bits, for codewords at A0, A0 + 1 and A0 - 1
  localparam int HUNT_DELAYS [3] = '{0, 1, CODEWORD_BITS - 1};

  logic clk_f = 1'b0;
  logic rst_n = 1'b0;
  logic [LINKS-1:0] rst_link_n = '1;
  logic [64*LINKS-1:0] fr_tx_data = '0;
  logic [8*LINKS-1:0] fr_tx_ctrl = '0;
  logic [LINKS-1:0] fr_tx_valid = '0;
  logic [80*LINKS-1:0] pma_rx_data = '0;
  wire [LINKS-1:0] fr_tx_ready;
  wire [64*LINKS-1:0] fr_rx_data;
  wire [8*LINKS-1:0] fr_rx_ctrl;
  wire [LINKS-1:0] fr_rx_valid;
  wire [80*LINKS-1:0] pma_tx_data;
  wire clk_h_out;
  wire clk_q_out;
  wire [15:0] scan_out;

`define HUNT_TB_PORTS \
      .clk_f(clk_f), .rst_n(rst_n), .rst_link_n(rst_link_n), .test_mode(1'b0), .scan_en(1'b0), \
      .scan_in(16'd0), .scan_out(scan_out), .fr_tx_data(fr_tx_data), .fr_tx_ctrl(fr_tx_ctrl), \
      .fr_tx_valid(fr_tx_valid), .fr_tx_ready(fr_tx_ready), .fr_rx_data(fr_rx_data), .fr_rx_ctrl(fr_rx_ctrl), \
      .fr_rx_valid(fr_rx_valid), .clk_h_out(clk_h_out), .pma_tx_data(pma_tx_data), .pma_rx_data(pma_rx_data), \
      .clk_q_out(clk_q_out)

  if (LINKS == 2) begin : g_top
    adelboden_fec dut (`HUNT_TB_PORTS);
  end else if (LINKS == 3) begin : g_top
    adelboden_fec3 dut (`HUNT_TB_PORTS);
  end else begin : g_top
    initial $fatal(1, "HUNT FAIL no top for LINKS = %0d", LINKS);
  end

  // a passing run ends by stopping the clock, so its verdict is the last line
  bit running = 1;

  initial
    while (running)
      #(PERIOD_NS / 2.0) clk_f = ~clk_f;

  // clk_f rising edges fall at (k + 0.5) periods, so this is k at an edge
  function automatic longint cycle_now();
    return longint'($realtime / PERIOD_NS - 0.5);
  endfunction

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 40)
      $display("HUNT FAIL %s (clk_f cycle %0d)", text, cycle_now());
  endtask

  // run state
  bit live = 0;
  int run = RUN_REFERENCE;
  bit corrupting = 0;
  longint pin_edge = -1;
  longint h_previous = -1;
  longint q_previous = -1;

  // sampled outputs, pending inputs
  logic [LINKS-1:0] seen_ready;
  logic [LINKS-1:0] seen_valid;
  logic [64*LINKS-1:0] seen_data;
  logic [8*LINKS-1:0] seen_ctrl;
  logic [80*LINKS-1:0] seen_pma;
  bit framer_pending = 0;
  bit line_pending = 0;
  logic [80*LINKS-1:0] line_next = '0;

  // release and framer, per link
  bit release_wait [LINKS];
  longint release_edge [LINKS];
  longint next_index [LINKS];
  bit offering_request [LINKS];
  bit [63:0] request_word [LINKS];
  bit [31:0] request_value [LINKS];
  bit request_open [LINKS];
  bit request_locked [LINKS];
  longint request_edge [LINKS];
  int request_tag [LINKS];
  int reads_issued [LINKS];
  int reads_answered [LINKS];
  bit locked_read_issued [LINKS];
  bit locked_read_answered [LINKS];

  // line, per link
  int delay_bits [LINKS];
  bit [79:0] ring [LINKS][RING];
  longint ring_count [LINKS];

  // delivery, per link
  bit delivered [LINKS];
  longint first_word [LINKS];
  longint first_codeword [LINKS];
  longint expect_index [LINKS];
  int checked [LINKS];
  int word_failures [LINKS];

  // expectation of the run, per link
  int gain_candidate [LINKS];
  longint gain_anchor [LINKS];
  longint gain_codeword [LINKS];
  longint expected_first [LINKS];
  longint reference_first [LINKS];
  longint read_limit [LINKS];

  function automatic bit [63:0] word_data(input int n, input int r, input longint index);
    bit [63:0] x;
    x = {4'(n), 4'(r), 56'(index)} ^ 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // candidate order from A0
  function automatic int candidate_offset(input int candidate);
    int c;
    c = (candidate - 1) % CANDIDATES + 1;
    if (c == 1)
      return 0;
    return c % 2 == 0 ? c / 2 : -(c / 2);
  endfunction

  function automatic longint modulo(input longint value);
    return ((value % CODEWORD_BITS) + CODEWORD_BITS) % CODEWORD_BITS;
  endfunction

  // the hunt of Adelboden-FEC interface, section Codeword lock, in received bits from the first bit at A_init;
  // transmitted codeword k starts at bit 5280 k + delay
  task automatic predict(input int delay, input int corrupted, output int candidate, output longint anchor,
                         output longint codeword);
    longint start;
    candidate = -1;
    anchor = FIRST_ANCHOR;
    codeword = -1;
    start = 0;
    for (int i = 1; i <= CANDIDATE_LIMIT; i++) begin
      if (i > 1) begin
        longint low;
        low = 80 * (anchor + 1) + 1;
        start = low + modulo(longint'(candidate_offset(i)) - low);
        anchor = (start + CODEWORD_BITS - 1) / 80;
      end
      if (start >= delay && modulo(start - delay) == 0 && (start - delay) / CODEWORD_BITS >= corrupted) begin
        candidate = i;
        codeword = (start - delay) / CODEWORD_BITS;
        return;
      end
    end
  endtask

  always @(negedge clk_f) begin
    seen_ready = fr_tx_ready;
    seen_valid = fr_rx_valid;
    seen_data = fr_rx_data;
    seen_ctrl = fr_rx_ctrl;
    seen_pma = pma_tx_data;
    if (framer_pending) begin
      for (int n = 0; n < LINKS; n++) begin
        fr_tx_valid[n] = live;
        fr_tx_ctrl[8*n +: 8] = offering_request[n] ? 8'h01 : 8'h00;
        fr_tx_data[64*n +: 64] = offering_request[n] ? request_word[n] : word_data(n, run, next_index[n]);
      end
      framer_pending = 0;
    end
    if (line_pending) begin
      pma_rx_data = line_next;
      line_pending = 0;
    end
  end

  // status reads
  function automatic bit read_due(input int n, input longint t);
    if (reads_issued[n] < READS && t - release_edge[n] >= READ_TIMES[reads_issued[n]] &&
        READ_TIMES[reads_issued[n]] < read_limit[n])
      return 1;
    return checked[n] >= FRAMER_WORDS && !locked_read_issued[n];
  endfunction

  task automatic offer_read(input int n);
    request_locked[n] = checked[n] >= FRAMER_WORDS;
    if (request_locked[n])
      locked_read_issued[n] = 1;
    else
      reads_issued[n]++;
    request_tag[n] = (request_tag[n] + 1) % 256;
    request_value[n] = request_locked[n] ? 32'd1 : 32'd0;
    request_word[n] = {8'(request_tag[n]), 32'd0, 8'h01, 8'h01, 8'h5C};
    offering_request[n] = 1;
  endtask

  task automatic response(input int n, input bit [63:0] data);
    if (!request_open[n]) begin
      fail($sformatf("link %0d response %016x with no request open", n, data));
      return;
    end
    if (data[15:8] != 8'h81 || data[23:16] != 8'h01 || data[63:56] != 8'(request_tag[n]) ||
        data[55:24] != request_value[n])
      fail($sformatf("link %0d status read at R + %0d answered %016x, expected locked = %0d", n,
                     request_edge[n] - release_edge[n], data, request_value[n]));
    request_open[n] = 0;
    if (request_locked[n])
      locked_read_answered[n] = 1;
    else
      reads_answered[n]++;
  endtask

  task automatic receive(input int n, input longint t);
    bit [63:0] data;
    bit [7:0] ctrl;
    bit [63:0] expected;
    if (seen_valid[n] !== 1'b1)
      return;
    data = seen_data[64*n +: 64];
    ctrl = seen_ctrl[8*n +: 8];
    if (ctrl == 8'h01 && data[7:0] == 8'h5C) begin
      response(n, data);
      return;
    end

    if (!delivered[n]) begin
      delivered[n] = 1;
      first_word[n] = t - release_edge[n];
      expect_index[n] = FRAMER_WORDS * (gain_codeword[n] + 1);
      if (run == RUN_HUNT && first_word[n] < expected_first[n])
        fail($sformatf("link %0d fr_rx_valid high at R + %0d during the hunt, first word due at R + %0d", n,
                       first_word[n], expected_first[n]));

      // which transmitted codeword came first
      first_codeword[n] = -1;
      for (longint k = gain_codeword[n] - 8; k <= gain_codeword[n] + 16; k++)
        if (k >= 0 && ctrl == 8'h00 && data == word_data(n, run, FRAMER_WORDS * k))
          first_codeword[n] = k;
      if (first_codeword[n] < 0) begin
        fail($sformatf("link %0d first delivered word %02x %016x starts no transmitted codeword near %0d", n, ctrl,
                       data, gain_codeword[n] + 1));
      end else if (first_codeword[n] != gain_codeword[n] + 1) begin
        fail($sformatf("link %0d first delivered codeword is transmitted codeword %0d, expected %0d: the lock was gained on codeword %0d, not on codeword %0d of candidate %0d",
                       n, first_codeword[n], gain_codeword[n] + 1, first_codeword[n] - 1, gain_codeword[n],
                       gain_candidate[n]));
        expect_index[n] = FRAMER_WORDS * first_codeword[n];
      end
    end
    if (checked[n] >= CHECKED_WORDS)
      return;
    expected = word_data(n, run, expect_index[n]);
    if (ctrl !== 8'h00 || data !== expected) begin
      word_failures[n]++;
      if (word_failures[n] <= 4)
        fail($sformatf("link %0d delivered %02x %016x as word %0d of the run, sent 00 %016x", n, ctrl, data,
                       expect_index[n], expected));
    end
    expect_index[n]++;
    checked[n]++;
  endtask

  task automatic framer_edge(input int n, input longint t);
    if (release_wait[n]) begin
      if (seen_ready[n] !== 1'b1)
        return;
      // fr_tx_ready rises at R, and this edge ends the first clk_h cycle after R
      release_wait[n] = 0;
      release_edge[n] = h_previous;
      if (release_edge[n] != q_previous)
        fail($sformatf("link %0d release at clk_f edge %0d is not a clk_q_out rise", n, release_edge[n]));
      if (release_edge[n] - pin_edge != RELEASE_EDGE)
        fail($sformatf("link %0d released at clk_f edge %0d after rst_n rose, expected %0d", n,
                       release_edge[n] - pin_edge, RELEASE_EDGE));
    end

    // word taken at this edge
    if (seen_ready[n] === 1'b1) begin
      if (offering_request[n]) begin
        offering_request[n] = 0;
        request_open[n] = 1;
        request_edge[n] = t;
      end else begin
        next_index[n]++;
      end
    end else if (seen_ready[n] !== 1'b0) begin
      fail($sformatf("link %0d fr_tx_ready unknown", n));
    end

    receive(n, t);
    if (request_open[n] && t - request_edge[n] > RESPONSE_LIMIT) begin
      fail($sformatf("link %0d no response within %0d clk_f cycles of the status read", n, RESPONSE_LIMIT));
      request_open[n] = 0;
    end

    if (!offering_request[n] && !request_open[n] && read_due(n, t))
      offer_read(n);
  endtask

  always @(posedge clk_h_out) begin
    longint t;
    t = cycle_now();
    if (live) begin
      for (int n = 0; n < LINKS; n++)
        framer_edge(n, t);
      framer_pending = 1;
    end
    h_previous = t;
  end

  function automatic bit [79:0] ring_word(input int n, input int back);
    longint index;
    index = ring_count[n] - 1 - back;
    return index < 0 ? 80'h0 : ring[n][index % RING];
  endfunction

  // far end with delay and flips
  task automatic line_edge(input int n, input longint t, output bit [79:0] rx);
    bit [79:0] tx;
    bit [79:0] newer;
    bit [79:0] older;
    longint word;
    int bits;
    // transmitted word and flip
    tx = seen_pma[80*n +: 80];
    if (!release_wait[n] && release_edge[n] >= 0 && t > release_edge[n]) begin
      if ((t - release_edge[n]) % 4 != 0)
        fail($sformatf("link %0d clk_q_out rose %0d clk_f cycles after R", n, t - release_edge[n]));
      word = (t - release_edge[n]) / 4 - (FIRST_CAPTURE - 1);
      if (word < 0 && tx !== 80'h0)
        fail($sformatf("link %0d pma_tx_data %020x in clk_q cycle %0d after R", n, tx, word + 16));
      if (corrupting && word >= 0 && word / CODEWORD_WORDS < CORRUPTED && word % CODEWORD_WORDS == FLIP_WORD)
        tx[FLIP_BIT] = ~tx[FLIP_BIT];
    end
    // delay
    ring[n][ring_count[n] % RING] = tx;
    ring_count[n]++;

    bits = delay_bits[n] % 80;
    newer = ring_word(n, delay_bits[n] / 80);
    older = ring_word(n, delay_bits[n] / 80 + 1);
    rx = bits == 0 ? newer : (newer << bits) | (older >> (80 - bits));
  endtask

  always @(posedge clk_q_out) begin
    longint t;
    bit [80*LINKS-1:0] rx_all;
    t = cycle_now();
    if (live) begin
      for (int n = 0; n < LINKS; n++) begin
        bit [79:0] rx;
        line_edge(n, t, rx);
        rx_all[80*n +: 80] = rx;
      end
      line_next = rx_all;
      line_pending = 1;
    end
    q_previous = t;
  end

  task automatic wait_f(input int cycles);
    repeat (cycles) @(posedge clk_f);
  endtask

  // rst_n pulse of a run
  task automatic begin_run(input int kind);
    @(posedge clk_f);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    live = 0;
    wait_f(10);

    // bench state once the outputs are in reset
    run = kind;
    corrupting = kind == RUN_HUNT;
    for (int n = 0; n < LINKS; n++) begin
      release_wait[n] = 1;
      release_edge[n] = -1;
      next_index[n] = 0;
      offering_request[n] = 0;
      request_open[n] = 0;
      request_tag[n] = 0;
      reads_issued[n] = 0;
      reads_answered[n] = 0;
      locked_read_issued[n] = 0;
      locked_read_answered[n] = 0;
      delay_bits[n] = kind == RUN_HUNT ? HUNT_DELAYS[n] : 0;
      ring_count[n] = 0;
      delivered[n] = 0;
      first_word[n] = -1;
      first_codeword[n] = -1;
      checked[n] = 0;
      word_failures[n] = 0;
      predict(delay_bits[n], corrupting ? CORRUPTED : 0, gain_candidate[n], gain_anchor[n], gain_codeword[n]);
      if (gain_candidate[n] < 0) begin
        $display("HUNT FAIL link %0d: no candidate of the model passes", n);
        $fatal(1, "model");
      end
      if (kind == RUN_REFERENCE)
        expected_first[n] = 4 * (FIRST_CAPTURE + gain_anchor[n] + CODEWORD_WORDS) + RX_LATENCY;
      else
        expected_first[n] = reference_first[n] + 4 * (gain_anchor[n] - FIRST_ANCHOR);
      // a read answers locked = 0 up to two candidates before the anchor of the codeword that gains the lock
      read_limit[n] = 4 * (FIRST_CAPTURE + gain_anchor[n]) - 2 * CANDIDATE_CYCLES;
    end
    live = 1;

    wait_f(14);
    pin_edge = cycle_now();
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
  endtask

  function automatic bit run_complete();
    for (int n = 0; n < LINKS; n++)
      if (checked[n] < CHECKED_WORDS || !locked_read_answered[n] || request_open[n] || offering_request[n])
        return 0;
    return 1;
  endfunction

  task automatic wait_run(input string name, input longint limit);
    while (!run_complete()) begin
      wait_f(64);
      for (int n = 0; n < LINKS; n++)
        if (release_wait[n] && cycle_now() - pin_edge > 4 * RELEASE_EDGE) begin
          fail($sformatf("%s: link %0d fr_tx_ready not high %0d clk_f cycles after rst_n rose", name, n,
                         cycle_now() - pin_edge));
          $fatal(1, "no release");
        end
      if (cycle_now() - pin_edge > limit) begin
        for (int n = 0; n < LINKS; n++)
          if (!delivered[n])
            fail($sformatf("%s: watchdog, link %0d delivered nothing within %0d clk_f cycles of rst_n, first word due at R + %0d",
                           name, n, limit, expected_first[n]));
          else if (checked[n] < CHECKED_WORDS || !locked_read_answered[n])
            fail($sformatf("%s: watchdog, link %0d delivered %0d words (first at R + %0d, due at R + %0d), %0d status reads answered after lock",
                           name, n, checked[n], first_word[n], expected_first[n], locked_read_answered[n]));
        $display("HUNT FAIL %0d failures", failures);
        $fatal(1, "watchdog");
      end
    end
  endtask

  function automatic string alignment_text(input int offset);
    if (offset == 0)
      return "A0";
    if (offset < 0)
      return $sformatf("A0 - %0d", -offset);
    return $sformatf("A0 + %0d", offset);
  endfunction

  task automatic judge_run(input string name);
    for (int n = 0; n < LINKS; n++) begin
      longint difference;
      $display("HUNT %s link %0d: line delay %0d bits, lock on candidate %0d at %s, on transmitted codeword %0d, whose anchor is %0d clk_q cycles after candidate 1's",
               name, n, delay_bits[n], gain_candidate[n], alignment_text(candidate_offset(gain_candidate[n])),
               gain_codeword[n], gain_anchor[n] - FIRST_ANCHOR);
      $display("HUNT %s link %0d: first fr_rx_valid expected at R + %0d clk_f cycles, measured at R + %0d; first codeword delivered %0d, expected %0d; %0d words checked; %0d status reads with locked = 0 and %0d with locked = 1",
               name, n, expected_first[n], first_word[n], first_codeword[n], gain_codeword[n] + 1, checked[n],
               reads_answered[n], locked_read_answered[n]);
      difference = first_word[n] - expected_first[n];
      if (difference < 0)
        fail($sformatf("%s: link %0d first fr_rx_valid at R + %0d, expected R + %0d, %0d clk_f cycles (%0d clk_q cycles) early",
                       name, n, first_word[n], expected_first[n], -difference, -difference / 4));
      else if (difference > 0)
        fail($sformatf("%s: link %0d first fr_rx_valid at R + %0d, expected R + %0d, %0d clk_f cycles (%0d clk_q cycles) late",
                       name, n, first_word[n], expected_first[n], difference, difference / 4));
    end
  endtask

  initial begin
    $display("HUNT %0d links, receive latency %0d clk_f cycles, %0d codewords corrupted in the hunt", LINKS, RX_LATENCY,
             CORRUPTED);

    // power-up
    wait_f(20);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    wait_f(100);

    // reference: lock on the first candidate
    begin_run(RUN_REFERENCE);
    wait_run("reference", REFERENCE_WATCHDOG);
    judge_run("reference");
    for (int n = 0; n < LINKS; n++)
      reference_first[n] = first_word[n];

    // hunt through every alignment
    begin_run(RUN_HUNT);
    for (int n = 0; n < LINKS; n++) begin
      longint span;
      span = 4 * (gain_anchor[n] - FIRST_ANCHOR);
      $display("HUNT hunt link %0d: %0d candidates fail in %0d clk_f cycles from the anchor of candidate 1, first word due at R + %0d",
               n, gain_candidate[n] - 1, span, expected_first[n]);
      if (gain_candidate[n] - 1 < CANDIDATES || span > (gain_candidate[n] - 1) * CANDIDATE_CYCLES) begin
        $display("HUNT FAIL link %0d: the hunt of the model does not try every alignment within its bound", n);
        $fatal(1, "model");
      end
    end
    wait_run("hunt", HUNT_WATCHDOG);
    judge_run("hunt");
    for (int n = 0; n < LINKS; n++)
      if (reads_answered[n] == 0)
        fail($sformatf("link %0d no status read answered during the hunt", n));

    // verdict
    if (failures == 0) begin
      $display("HUNT PASS");
      running = 0;
    end else begin
      $display("HUNT FAIL %0d failures", failures);
      $fatal(1, "hunt failed");
    end
  end

endmodule
