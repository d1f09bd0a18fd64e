`timescale 1ns/1ps

// the link count comes from the define LINKS (2 when undefined): 2 tests adelboden_fec, 3 adelboden_fec3,
// as RTL or as the netlist of either
`ifndef LINKS
`define LINKS 2
`endif

module relock_tb;

  localparam int LINKS = `LINKS;
  // receive schedule of the specification (Receive latency): syn_load 8 cycles after the anchor, the first
  // symbol pair at chien_forney SOLVER_WAIT later (two more at three links, for the solver's transport stages),
  // and 19 more to the clk_h output register
  localparam int SOLVER_WAIT = 14 * LINKS + (LINKS > 2 ? 17 : 15);
  localparam int RX_LATENCY = 8 + SOLVER_WAIT + 19;
  localparam real PERIOD_NS = 0.822;
  localparam int CW_WORDS = 80;
  localparam int CW_PMA = 66;
  localparam int CW_CYCLES = 264;
  localparam int ROUNDS = 20;
  localparam int PHASE_WINDOW = 64;
  localparam int EVENT_LIMIT = 60 * CW_CYCLES;
  localparam int RISE_RING = 4096;

  localparam int TX_WAIT_ZERO = 0;
  localparam int TX_WAIT_START = 1;
  localparam int TX_RUN = 2;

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

  // the design under test, chosen by the link count
`define RELOCK_TB_PORTS \
      .clk_f(clk_f), .rst_n(rst_n), .rst_link_n(rst_link_n), .test_mode(1'b0), .scan_en(1'b0), \
      .scan_in(16'd0), .scan_out(scan_out), .fr_tx_data(fr_tx_data), .fr_tx_ctrl(fr_tx_ctrl), \
      .fr_tx_valid(fr_tx_valid), .fr_tx_ready(fr_tx_ready), .fr_rx_data(fr_rx_data), .fr_rx_ctrl(fr_rx_ctrl), \
      .fr_rx_valid(fr_rx_valid), .clk_h_out(clk_h_out), .pma_tx_data(pma_tx_data), .pma_rx_data(pma_rx_data), \
      .clk_q_out(clk_q_out)

  if (LINKS == 2) begin : g_top
    adelboden_fec dut (`RELOCK_TB_PORTS);
  end else if (LINKS == 3) begin : g_top
    adelboden_fec3 dut (`RELOCK_TB_PORTS);
  end else begin : g_top
    initial $fatal(1, "RELOCK FAIL no top for LINKS = %0d", LINKS);
  end

  always #(PERIOD_NS / 2.0) clk_f = ~clk_f;

  // clk_f rising edges fall at (k + 0.5) periods, so this is k at an edge
  function automatic longint cycle_now();
    return longint'($realtime / PERIOD_NS - 0.5);
  endfunction

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 30)
      $display("RELOCK FAIL %s (clk_f cycle %0d)", text, cycle_now());
  endtask

  // run settings
  int codewords = 4;
  int expected_latency = RX_LATENCY;
  bit started = 0;

  // clock rises, kept for the phases of each row
  longint h_rise [RISE_RING];
  longint q_rise [RISE_RING];
  longint h_count = 0;
  longint q_count = 0;
  longint h_previous = -1;
  longint block_release = -1;

  // outputs sampled mid-cycle, inputs applied half a clk_f cycle after the clock edge
  logic [LINKS-1:0] s_ready;
  logic [LINKS-1:0] s_rx_valid;
  logic [64*LINKS-1:0] s_rx_data;
  logic [8*LINKS-1:0] s_rx_ctrl;
  logic [80*LINKS-1:0] s_pma_tx;
  bit h_drive_pending = 0;
  bit q_drive_pending = 0;
  logic [80*LINKS-1:0] rx_next = '0;

  // framer, per link
  int epoch [LINKS];
  longint seq_next [LINKS];
  longint first_seq [LINKS];
  longint expect_seq [LINKS];
  longint candidate_k [LINKS];
  longint candidate_time [LINKS];
  int candidate_words [LINKS];
  bit strict [LINKS];
  bit release_wait [LINKS];
  longint release_edge [LINKS];

  // line, per link
  int tx_state [LINKS];
  longint tx_word [LINKS];
  int offset [LINKS];
  int offset_request [LINKS];
  int zero_request [LINKS];
  int zero_left [LINKS];
  longint change_k [LINKS];
  bit [79:0] previous [LINKS];
  bit previous_last [LINKS];
  longint previous_k [LINKS];
  bit anchor_pending [LINKS];
  longint anchor_pending_k [LINKS];
  longint anchor_time [LINKS][64];
  longint anchor_tag [LINKS][64];

  // measurement of the current event, per link
  bit measuring [LINKS];
  bit relocking [LINKS];
  longint first_k [LINKS];
  longint event_edge [LINKS];
  int measured [LINKS];
  bit [127:0] latency_seen;
  int latency_count;

  function automatic bit [63:0] payload(input int n, input int e, input longint s);
    return {12'hA5C, 4'(n), 16'(e), 32'(s)};
  endfunction

  always @(negedge clk_f) begin
    s_ready = fr_tx_ready;
    s_rx_valid = fr_rx_valid;
    s_rx_data = fr_rx_data;
    s_rx_ctrl = fr_rx_ctrl;
    s_pma_tx = pma_tx_data;
    if (h_drive_pending) begin
      for (int n = 0; n < LINKS; n++) begin
        fr_tx_valid[n] = started;
        fr_tx_ctrl[8*n +: 8] = 8'h00;
        fr_tx_data[64*n +: 64] = payload(n, epoch[n], seq_next[n]);
      end
      h_drive_pending = 0;
    end
    if (q_drive_pending) begin
      pma_rx_data = rx_next;
      q_drive_pending = 0;
    end
  end

  task automatic codeword_start(input int n, input longint k, input longint t);
    longint latency;
    if (anchor_tag[n][k % 64] != k) begin
      fail($sformatf("link %0d codeword %0d delivered with no anchor seen", n, k));
      return;
    end
    latency = t - anchor_time[n][k % 64];

    // codewords up to the line change still come at the old alignment
    if (relocking[n] && k <= change_k[n])
      return;
    strict[n] = 1;
    if (!measuring[n])
      return;
    if (first_k[n] < 0) begin
      first_k[n] = k;
      if (relocking[n]) begin
        // the codeword before the first delivered one gained the lock
        if (k - 1 <= change_k[n] || anchor_tag[n][(k - 1) % 64] != k - 1) begin
          event_edge[n] = -1;
          fail($sformatf("link %0d first codeword %0d after the line change at codeword %0d", n, k, change_k[n]));
          return;
        end
        event_edge[n] = anchor_time[n][(k - 1) % 64];
        if (anchor_time[n][k % 64] - event_edge[n] != CW_CYCLES)
          fail($sformatf("link %0d anchors of codewords %0d and %0d %0d clk_f cycles apart", n, k - 1, k,
                         anchor_time[n][k % 64] - event_edge[n]));
      end else if (k != 1) begin
        fail($sformatf("link %0d first codeword after the release is %0d, expected 1", n, k));
      end
    end
    if (latency < 0 || latency > 127)
      fail($sformatf("link %0d receive latency %0d", n, latency));
    else
      latency_seen[latency] = 1'b1;
    latency_count++;
    measured[n]++;
    if (measured[n] >= codewords)
      measuring[n] = 0;
  endtask

  // a codeword counts once its 80 words have come in order, because the first words of a bad codeword
  // can still arrive intact
  task automatic framer_rx(input int n, input longint t);
    bit [63:0] data;
    bit [7:0] ctrl;
    if (s_rx_valid[n] !== 1'b1)
      return;
    data = s_rx_data[64*n +: 64];
    ctrl = s_rx_ctrl[8*n +: 8];
    if (ctrl == 8'h00 && data[63:48] == {12'hA5C, 4'(n)} && data[47:32] == 16'(epoch[n]) && first_seq[n] >= 0) begin
      longint s;
      longint slot;
      s = longint'(data[31:0]);
      slot = s - first_seq[n];
      if (strict[n] && s != expect_seq[n])
        fail($sformatf("link %0d word %0d delivered where %0d was due", n, s, expect_seq[n]));
      if (slot >= 0 && slot % CW_WORDS == 0) begin
        candidate_k[n] = slot / CW_WORDS;
        candidate_time[n] = t;
        candidate_words[n] = 1;
      end else if (candidate_k[n] >= 0 && s == expect_seq[n]) begin
        candidate_words[n]++;
      end else begin
        candidate_k[n] = -1;
      end
      expect_seq[n] = s + 1;
      if (candidate_k[n] >= 0 && candidate_words[n] == CW_WORDS) begin
        codeword_start(n, candidate_k[n], candidate_time[n]);
        candidate_k[n] = -1;
      end
    end else begin
      if (strict[n])
        fail($sformatf("link %0d delivered %02x %016x, expected word %0d", n, ctrl, data, expect_seq[n]));
      candidate_k[n] = -1;
    end
  endtask

  // transmit framer: a data word offered in every cycle, taken when fr_tx_ready was high
  task automatic framer_tx(input int n);
    if (s_ready[n] !== 1'b1)
      return;
    if (release_wait[n]) begin
      release_edge[n] = h_previous;
      release_wait[n] = 0;
      first_seq[n] = seq_next[n];
    end
    seq_next[n]++;
  endtask

  always @(posedge clk_h_out) begin
    longint t;
    t = cycle_now();
    if (started) begin
      h_rise[h_count % RISE_RING] = t;
      h_count++;
      for (int n = 0; n < LINKS; n++) begin
        framer_rx(n, t);
        framer_tx(n);
      end
      h_drive_pending = 1;
    end
    h_previous = t;
  end

  // far end: pma_tx_data looped back through one clk_q register with a bit offset, line changes applied
  // after the last word of a codeword
  task automatic line_edge(input int n, input longint t, output bit [79:0] rx);
    bit [79:0] tx;
    bit current_last;
    longint current_k;
    bit rx_last;
    longint rx_k;

    if (anchor_pending[n]) begin
      anchor_time[n][anchor_pending_k[n] % 64] = t;
      anchor_tag[n][anchor_pending_k[n] % 64] = anchor_pending_k[n];
      anchor_pending[n] = 0;
    end

    tx = s_pma_tx[80*n +: 80];
    case (tx_state[n])
      TX_WAIT_ZERO: if (tx === 80'h0) tx_state[n] = TX_WAIT_START;
      TX_WAIT_START: begin
        if (!$isunknown(tx) && tx != 80'h0) begin
          tx_state[n] = TX_RUN;
          tx_word[n] = 0;
        end
      end
      default: tx_word[n]++;
    endcase
    current_last = 0;
    current_k = -1;
    if (tx_state[n] == TX_RUN) begin
      current_last = tx_word[n] % CW_PMA == CW_PMA - 1;
      current_k = tx_word[n] / CW_PMA;
    end

    if (offset[n] == 0) begin
      rx = tx;
      rx_last = current_last;
      rx_k = current_k;
    end else begin
      rx = (tx << offset[n]) | (previous[n] >> (80 - offset[n]));
      rx_last = previous_last[n];
      rx_k = previous_k[n];
    end
    if (zero_left[n] > 0)
      rx = 80'h0;
    previous[n] = tx;
    previous_last[n] = current_last;
    previous_k[n] = current_k;

    if (rx_last && rx_k >= 0) begin
      anchor_pending[n] = 1;
      anchor_pending_k[n] = rx_k;
      if (zero_left[n] > 0) begin
        zero_left[n]--;
      end else if (zero_request[n] > 0) begin
        zero_left[n] = zero_request[n];
        zero_request[n] = 0;
        line_changed(n, rx_k);
      end
      if (zero_left[n] == 0 && offset_request[n] >= 0) begin
        // leaving offset 0 would repeat the word whose anchor was just taken
        if (offset[n] == 0)
          previous_last[n] = 0;
        if (change_k[n] < 0)
          line_changed(n, rx_k);
        offset[n] = offset_request[n];
        offset_request[n] = -1;
      end
    end
  endtask

  task automatic line_changed(input int n, input longint k);
    change_k[n] = k;
    strict[n] = 0;
    candidate_k[n] = -1;
    measuring[n] = 1;
  endtask

  always @(posedge clk_q_out) begin
    longint t;
    bit [80*LINKS-1:0] rx_all;
    t = cycle_now();
    if (started) begin
      q_rise[q_count % RISE_RING] = t;
      q_count++;
      for (int n = 0; n < LINKS; n++) begin
        bit [79:0] rx;
        line_edge(n, t, rx);
        rx_all[80*n +: 80] = rx;
      end
      rx_next = rx_all;
      q_drive_pending = 1;
    end
  end

  // phases of the rises in the window from an edge on, counted modulo 4 from the latest rst_n release
  function automatic string phases(input longint from_edge, input bit quarter);
    bit [3:0] seen;
    int count;
    longint total;
    string text;
    seen = '0;
    count = 0;
    total = quarter ? q_count : h_count;
    for (longint i = (total > RISE_RING ? total - RISE_RING : 0); i < total; i++) begin
      longint r;
      r = quarter ? q_rise[i % RISE_RING] : h_rise[i % RISE_RING];
      if (r >= from_edge && r < from_edge + PHASE_WINDOW) begin
        seen[(r - block_release) % 4] = 1'b1;
        count++;
      end
    end
    text = "";
    for (int p = 0; p < 4; p++)
      if (seen[p])
        text = {text, $sformatf("%0d ", p)};
    return {text, $sformatf("(%0d)", count)};
  endfunction

  function automatic bit is_q_rise(input longint t);
    for (longint i = (q_count > RISE_RING ? q_count - RISE_RING : 0); i < q_count; i++)
      if (q_rise[i % RISE_RING] == t)
        return 1;
    return 0;
  endfunction

  function automatic string pad(input string text, input int width, input bit right);
    string fill;
    fill = "";
    for (int i = text.len(); i < width; i++)
      fill = {fill, " "};
    return right ? {fill, text} : {text, fill};
  endfunction

  task automatic table_line(input string number, input string name, input string from_edge, input string from_pin,
                            input string h, input string q, input string latency, input string count);
    $display("TABLE %s  %s  %s  %s  %s  %s  %s  %s", pad(number, 3, 1), pad(name, 32, 0), pad(from_edge, 7, 1),
             pad(from_pin, 8, 1), pad(h, 9, 0), pad(q, 9, 0), pad(latency, 7, 0), pad(count, 9, 1));
  endtask

  // table rows, compared with the first
  int rows = 0;
  string first_h;
  string first_q;
  string first_latency;

  task automatic row(input string name, input longint from_edge, input longint from_pin);
    string h;
    string q;
    string latency;
    h = phases(from_edge, 0);
    q = phases(from_edge, 1);
    latency = "";
    for (int v = 0; v < 128; v++)
      if (latency_seen[v])
        latency = {latency, latency == "" ? "" : " ", $sformatf("%0d", v)};
    rows++;
    table_line($sformatf("%0d", rows), name, $sformatf("%0d", from_edge),
               from_pin >= 0 ? $sformatf("%0d", from_pin) : "-", h, q, latency, $sformatf("%0d", latency_count));
    if (!is_q_rise(from_edge))
      fail($sformatf("%s: edge %0d is not a clk_q_out rise", name, from_edge));
    if (rows == 1) begin
      first_h = h;
      first_q = q;
      first_latency = latency;
    end else if (h != first_h || q != first_q || latency != first_latency) begin
      fail($sformatf("%s: clk_h_out %s, clk_q_out %s, latency %s; first event %s, %s, %s", name, h, q, latency,
                     first_h, first_q, first_latency));
    end
    if (expected_latency >= 0 && latency != $sformatf("%0d", expected_latency))
      fail($sformatf("%s: latency %s, expected %0d", name, latency, expected_latency));
  endtask

  task automatic wait_f(input int cycles);
    repeat (cycles) @(posedge clk_f);
  endtask

  function automatic bit busy();
    for (int n = 0; n < LINKS; n++)
      if (measuring[n] || release_wait[n])
        return 1;
    return 0;
  endfunction

  task automatic wait_measured(input string name);
    longint start;
    start = cycle_now();
    while (busy()) begin
      wait_f(8);
      if (cycle_now() - start > EVENT_LIMIT) begin
        fail($sformatf("%s: no %0d codewords delivered within %0d clk_f cycles", name, codewords, EVENT_LIMIT));
        $display("RELOCK FAIL %0d failures, %0d rows", failures, rows);
        $fatal(1, "event timed out");
      end
    end
  endtask

  // a reset pin of one or all links: the far end returns to offset 0, where the hunt from A_init locks on
  // the first candidate
  task automatic reset_event(input int link, output longint pin_edge);
    wait_f(1 + $urandom % 37);
    #(PERIOD_NS * 0.3);
    if (link < 0)
      rst_n = 1'b0;
    else
      rst_link_n[link] = 1'b0;
    for (int n = 0; n < LINKS; n++) begin
      if (link >= 0 && n != link)
        continue;
      epoch[n]++;
      first_seq[n] = -1;
      candidate_k[n] = -1;
      strict[n] = 0;
      measuring[n] = 1;
      relocking[n] = 0;
      first_k[n] = -1;
      measured[n] = 0;
      tx_state[n] = TX_WAIT_ZERO;
      offset[n] = 0;
      offset_request[n] = -1;
      zero_request[n] = 0;
      zero_left[n] = 0;
      previous[n] = '0;
      previous_last[n] = 0;
      previous_k[n] = -1;
      anchor_pending[n] = 0;
      for (int i = 0; i < 64; i++)
        anchor_tag[n][i] = -1;
    end
    // fr_tx_ready is low within 8 clk_f cycles, and the next rise is the release
    wait_f(10);
    for (int n = 0; n < LINKS; n++)
      if (link < 0 || n == link)
        release_wait[n] = 1;
    wait_f(6 + $urandom % 8);
    pin_edge = cycle_now();
    #(PERIOD_NS * 0.3);
    if (link < 0)
      rst_n = 1'b1;
    else
      rst_link_n[link] = 1'b1;
  endtask

  task automatic clear_measure();
    latency_seen = '0;
    latency_count = 0;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("codewords=%d", codewords));
    void'($value$plusargs("latency=%d", expected_latency));
    for (int n = 0; n < LINKS; n++) begin
      epoch[n] = 0;
      seq_next[n] = 0;
      first_seq[n] = -1;
      expect_seq[n] = 0;
      candidate_k[n] = -1;
      strict[n] = 0;
      release_wait[n] = 0;
      release_edge[n] = -1;
      tx_state[n] = TX_WAIT_ZERO;
      tx_word[n] = 0;
      offset[n] = 0;
      offset_request[n] = -1;
      zero_request[n] = 0;
      zero_left[n] = 0;
      change_k[n] = -1;
      previous[n] = '0;
      previous_last[n] = 0;
      previous_k[n] = -1;
      anchor_pending[n] = 0;
      measuring[n] = 0;
      relocking[n] = 0;
      first_k[n] = -1;
      measured[n] = 0;
      for (int i = 0; i < 64; i++)
        anchor_tag[n][i] = -1;
    end
    $display("RELOCK %0d rst_n, %0d rst_link_n of each link and %0d relocks, %0d codewords after each", ROUNDS,
             ROUNDS, ROUNDS, codewords);

    // power-up: the divided clocks are known from the clear at the release on
    wait_f(20);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    wait_f(12);
    started = 1;
    for (int n = 0; n < LINKS; n++) begin
      release_wait[n] = 1;
      measuring[n] = 1;
    end
    clear_measure();
    wait_measured("power-up");
    block_release = release_edge[0];

    $display("TABLE edge: release R of a reset (the clk_h_out edge before fr_tx_ready is first seen high), or anchor");
    $display("TABLE   of the codeword that gained the lock, in clk_f cycles from the first clk_f edge");
    $display("TABLE from pin: clk_f edges from the reset pin rise to R, the first edge after the pin counted as 1");
    $display("TABLE clk_h_out, clk_q_out: clk_f cycles modulo 4 from the latest rst_n release to each rise in the %0d",
             PHASE_WINDOW);
    $display("TABLE   cycles from the edge on, and (the number of rises)");
    $display("TABLE latency: clk_f cycles from the anchor of a codeword to the clk_h_out edge that captures its first");
    $display("TABLE   word, every value seen over the codewords counted after the event");
    $display("TABLE ");
    table_line("row", "event", "edge", "from pin", "clk_h_out", "clk_q_out", "latency", "codewords");

    // resets
    for (int round = 0; round < ROUNDS; round++) begin
      longint pin_edge;
      clear_measure();
      reset_event(-1, pin_edge);
      wait_measured("rst_n");
      for (int n = 1; n < LINKS; n++)
        if (release_edge[n] != release_edge[0])
          fail($sformatf("rst_n released link 0 at %0d and link %0d at %0d", release_edge[0], n, release_edge[n]));
      block_release = release_edge[0];
      row($sformatf("rst_n %0d", round + 1), release_edge[0], release_edge[0] - pin_edge);
      for (int n = 0; n < LINKS; n++) begin
        clear_measure();
        reset_event(n, pin_edge);
        wait_measured($sformatf("rst_link_n[%0d]", n));
        row($sformatf("rst_link_n[%0d] %0d", n, round + 1), release_edge[n], release_edge[n] - pin_edge);
      end
    end

    // relocks, the links in turn, by a slip of the far end's offset or four zero codewords, each regained
    // at an offset 1 to 4 bits away
    for (int i = 0; i < ROUNDS; i++) begin
      int n;
      int step;
      int target;
      bit zero_run;
      string name;
      n = i % LINKS;
      zero_run = (i / 2) % 2;
      step = 1 + $urandom % 4;
      target = ($urandom % 2 && offset[n] - step >= 0) ? offset[n] - step : offset[n] + step;
      clear_measure();
      first_k[n] = -1;
      measured[n] = 0;
      relocking[n] = 1;
      change_k[n] = -1;
      name = $sformatf("relock %0d link %0d %s %0d to %0d", i + 1, n, zero_run ? "zeros" : "slip", offset[n], target);
      if (zero_run)
        zero_request[n] = 4;
      offset_request[n] = target;
      wait (change_k[n] >= 0);
      wait_measured(name);
      row(name, event_edge[n], -1);
    end

    $display("RELOCK %0d rows, %0d failures", rows, failures);
    if (rows == (LINKS + 1) * ROUNDS + ROUNDS && failures == 0) begin
      $display("RELOCK PASS");
    end else begin
      $display("RELOCK FAIL %0d failures, %0d rows", failures, rows);
      $error("relock report failed");
    end
    $finish;
  end

endmodule
