`timescale 1ns/1ps

// the link count comes from the define LINKS (2 when undefined): 2 tests adelboden_fec, 3 adelboden_fec3
`ifndef LINKS
`define LINKS 2
`endif

module clock_checks_tb;

  localparam int LINKS = `LINKS;
  localparam real PERIOD_NS = 0.822;
  localparam int H_SPACING = 2;
  localparam int Q_SPACING = 4;
  localparam int START_CYCLES = 16;
  localparam int UPSET_CYCLES = 12;
  localparam int DISABLE_SETTLE = 20;
  localparam int DISABLE_CYCLES = 600;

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

  // the design under test, chosen by the link count; fec is the two-link top inside it, whose divider
  // registers are deposited and whose gated clocks are watched
`define CLOCK_CHECKS_TB_PORTS \
      .clk_f(clk_f), .rst_n(rst_n), .rst_link_n(rst_link_n), .test_mode(1'b0), .scan_en(1'b0), \
      .scan_in(16'd0), .scan_out(scan_out), .fr_tx_data(fr_tx_data), .fr_tx_ctrl(fr_tx_ctrl), \
      .fr_tx_valid(fr_tx_valid), .fr_tx_ready(fr_tx_ready), .fr_rx_data(fr_rx_data), .fr_rx_ctrl(fr_rx_ctrl), \
      .fr_rx_valid(fr_rx_valid), .clk_h_out(clk_h_out), .pma_tx_data(pma_tx_data), .pma_rx_data(pma_rx_data), \
      .clk_q_out(clk_q_out)

  wire [3*LINKS-1:0] gated_clocks;
  wire [6*LINKS-1:0] read_clocks;

  if (LINKS == 2) begin : g_top
    adelboden_fec dut (`CLOCK_CHECKS_TB_PORTS);

    task automatic deposit_divider(input bit [14:0] state, input bit all);
      dut.u_clock_divider.req_history = state[3:0];
      dut.u_clock_divider.phase = state[5:4];
      if (all) begin
        dut.u_clock_divider.h_recent = state[6];
        dut.u_clock_divider.q_recent = state[9:7];
        dut.u_clock_divider.release_count = state[13:10];
        dut.u_clock_divider.block_rst_hold = state[14];
      end
    endtask

    for (genvar n = 0; n < LINKS; n++) begin : gen_gated
      assign gated_clocks[3*n +: 3] = {dut.gen_link[n].gclk_q, dut.gen_link[n].gclk_h, dut.gen_link[n].gclk_f};
      assign read_clocks[6*n +: 6] = dut.gen_link[n].u_codeword_buffer.read_clock;
    end
  end else if (LINKS == 3) begin : g_top
    adelboden_fec3 dut (`CLOCK_CHECKS_TB_PORTS);

    task automatic deposit_divider(input bit [14:0] state, input bit all);
      dut.u_fec.u_clock_divider.req_history = state[3:0];
      dut.u_fec.u_clock_divider.phase = state[5:4];
      if (all) begin
        dut.u_fec.u_clock_divider.h_recent = state[6];
        dut.u_fec.u_clock_divider.q_recent = state[9:7];
        dut.u_fec.u_clock_divider.release_count = state[13:10];
        dut.u_fec.u_clock_divider.block_rst_hold = state[14];
      end
    endtask

    for (genvar n = 0; n < LINKS; n++) begin : gen_gated
      assign gated_clocks[3*n +: 3] = {dut.u_fec.gen_link[n].gclk_q, dut.u_fec.gen_link[n].gclk_h,
                                       dut.u_fec.gen_link[n].gclk_f};
      assign read_clocks[6*n +: 6] = dut.u_fec.gen_link[n].u_codeword_buffer.read_clock;
    end
  end else begin : g_top
    initial $fatal(1, "CLOCKS FAIL no top for LINKS = %0d", LINKS);
  end

  // clk_f can be held low, which stands for the time before power-up
  bit clock_on = 1;

  initial forever begin
    #(PERIOD_NS / 2.0);
    if (clock_on || clk_f)
      clk_f = ~clk_f;
  end

  // edges fall at (k + 0.5) periods also across a hold, so this is k at an edge
  function automatic longint cycle_now();
    return longint'($realtime / PERIOD_NS - 0.5);
  endfunction

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("CLOCKS FAIL %s (clk_f cycle %0d)", text, cycle_now());
  endtask

  // spacing of the forwarded clocks
  longint h_last = -1;
  longint q_last = -1;
  longint h_rises = 0;
  longint q_rises = 0;
  longint q_alone = 0;
  bit spacing_on = 0;

  always @(posedge clk_h_out) begin
    longint t;
    t = cycle_now();
    if (spacing_on) begin
      if (h_last >= 0 && t - h_last < H_SPACING)
        fail($sformatf("clk_h_out rose %0d clk_f cycles after its previous rise", t - h_last));
      h_last = t;
      h_rises++;
    end
  end

  always @(posedge clk_q_out) begin
    longint t;
    t = cycle_now();
    if (spacing_on) begin
      if (q_last >= 0 && t - q_last < Q_SPACING)
        fail($sformatf("clk_q_out rose %0d clk_f cycles after its previous rise", t - q_last));
      q_last = t;
      q_rises++;
    end
  end

  always @(negedge clk_f) begin
    if (q_last == longint'($realtime / PERIOD_NS - 1.0) && h_last != q_last)
      q_alone++;
  end

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk_f);
  endtask

  task automatic hold_clock();
    clock_on = 0;
    wait (clk_f == 1'b0);
    #(PERIOD_NS);
  endtask

  // every value of the divider's registers is deposited while clk_f is held low, with the reset request settled
  // at either level, and the spacing record starts afresh as at power-up
  task automatic run_divider_start();
    int starts;
    starts = 0;
    for (int level = 0; level < 2; level++) begin
      rst_n = level[0];
      run_cycles(12);
      for (int state = 0; state < (1 << 15); state++) begin
        longint h_before;
        hold_clock();
        g_top.deposit_divider(15'(state), 1'b1);
        #(PERIOD_NS);
        h_last = -1;
        q_last = -1;
        h_before = h_rises;
        clock_on = 1;
        run_cycles(START_CYCLES);
        if (h_rises - h_before < START_CYCLES / H_SPACING - 3)
          fail($sformatf("only %0d clk_h_out rises in %0d cycles from state %04x, rst_n %0d", h_rises - h_before,
                         START_CYCLES, state, level));
        starts++;
      end
    end
    $display("CLOCKS divider_start: %0d power-up states, %0d clk_h_out and %0d clk_q_out rises, %0d clk_q_out rises without clk_h_out",
             starts, h_rises, q_rises, q_alone);
  endtask

  // phase and the clear history deposited one clk_f cycle after a rise, while the guard registers keep the
  // record of the rises actually sent
  task automatic run_divider_upset();
    int upsets;
    upsets = 0;
    for (int level = 0; level < 2; level++) begin
      rst_n = level[0];
      run_cycles(12);
      for (int kind = 0; kind < 2; kind++) begin
        for (int state = 0; state < 64; state++) begin
          bit found;
          found = 0;
          while (!found) begin
            @(posedge clk_h_out);
            #(PERIOD_NS / 4.0);
            found = (clk_q_out == 1'b1) == (kind == 1);
          end
          @(negedge clk_f);
          g_top.deposit_divider(15'(state), 1'b0);
          run_cycles(UPSET_CYCLES);
          upsets++;
        end
      end
    end
    $display("CLOCKS divider_upset: %0d deposits after a clk_h_out rise, half of them with clk_q_out", upsets);
  endtask

  // framer side: inputs change half a clk_f cycle after a clk_h_out edge, outputs sampled mid-cycle
  logic [LINKS-1:0] s_ready;
  logic [LINKS-1:0] s_rx_valid;
  logic [64*LINKS-1:0] s_rx_data;
  logic [8*LINKS-1:0] s_rx_ctrl;
  bit [63:0] response [LINKS];
  bit response_seen [LINKS];

  always @(negedge clk_f) begin
    s_ready = fr_tx_ready;
    s_rx_valid = fr_rx_valid;
    s_rx_data = fr_rx_data;
    s_rx_ctrl = fr_rx_ctrl;
  end

  always @(posedge clk_h_out) begin
    for (int n = 0; n < LINKS; n++)
      if (s_rx_valid[n] && s_rx_ctrl[8*n +: 8] == 8'h01 && s_rx_data[64*n +: 8] == 8'h5C) begin
        response[n] = s_rx_data[64*n +: 64];
        response_seen[n] = 1;
      end
  end

  // write to control: offered until taken, returns the clk_f cycle of the edge that took it
  task automatic offer_control(input int n, input bit [31:0] value, input bit [7:0] tag, output longint taken);
    bit done;
    response_seen[n] = 0;
    @(posedge clk_h_out);
    @(negedge clk_f);
    fr_tx_valid[n] = 1'b1;
    fr_tx_ctrl[8*n +: 8] = 8'h01;
    fr_tx_data[64*n +: 64] = {tag, value, 8'h00, 8'h02, 8'h5C};
    done = 0;
    while (!done) begin
      bit ready;
      ready = s_ready[n];
      @(posedge clk_h_out);
      if (ready) begin
        taken = cycle_now();
        done = 1;
      end
      @(negedge clk_f);
    end
    fr_tx_valid[n] = 1'b0;
    fr_tx_ctrl[8*n +: 8] = 8'h00;
    fr_tx_data[64*n +: 64] = 64'h0;
  endtask

  task automatic await_response(input int n, input bit [31:0] value, input bit [7:0] tag);
    longint start;
    start = cycle_now();
    while (!response_seen[n] && cycle_now() - start < 200)
      @(posedge clk_f);
    if (!response_seen[n])
      fail($sformatf("link %0d no response to the write of control %0x", n, value));
    else if (response[n] != {tag, 30'h0, value[1:0], 8'h00, 8'h82, 8'h5C})
      fail($sformatf("link %0d response %016x to the write of control %0x", n, response[n], value));
  endtask

  // edges of every link's gated datapath clocks
  longint gated_edges [LINKS][3];
  longint gated_last [LINKS];
  longint still_from [LINKS];
  longint still_to [LINKS];

  for (genvar n = 0; n < LINKS; n++) begin : gen_watch
    wire [2:0] gated = gated_clocks[3*n +: 3];

    for (genvar c = 0; c < 3; c++) begin : gen_clock
      always @(gated[c]) begin
        longint t;
        t = cycle_now();
        gated_edges[n][c]++;
        gated_last[n] = t;
        if (still_from[n] >= 0 && t >= still_from[n] && (still_to[n] < 0 || t < still_to[n]))
          fail($sformatf("link %0d gated clock %s changed to %b while the link is disabled", n,
                         c == 0 ? "gclk_f" : c == 1 ? "gclk_h" : "gclk_q", gated[c]));
      end
    end
  end

  // read clocks of every link's codeword buffer macros: the line is all zeros, so no link ever locks, and
  // read-back, which starts only from an anchor of a locked link, must never clock a macro
  bit read_watch = 0;
  longint read_edges [LINKS];

  for (genvar n = 0; n < LINKS; n++) begin : gen_read_watch
    for (genvar m = 0; m < 6; m++) begin : gen_macro
      always @(read_clocks[6*n + m])
        if (read_watch)
          read_edges[n]++;
    end
  end

  // each link in turn: disabled, checked still, enabled again, while the other ones run on
  task automatic run_disabled_gates();
    longint taken;
    longint at_start [LINKS][3];
    for (int n = 0; n < LINKS; n++) begin
      still_from[n] = -1;
      still_to[n] = -1;
    end
    rst_n = 1'b1;
    wait (fr_tx_ready == '1);
    for (int n = 0; n < LINKS; n++)
      read_edges[n] = 0;
    read_watch = 1;
    run_cycles(100);
    for (int n = 0; n < LINKS; n++) begin
      for (int m = 0; m < LINKS; m++)
        for (int c = 0; c < 3; c++)
          at_start[m][c] = gated_edges[m][c];
      offer_control(n, 32'h2, 8'(16 * n + 1), taken);
      still_from[n] = taken + DISABLE_SETTLE;
      await_response(n, 32'h2, 8'(16 * n + 1));
      while (cycle_now() < still_from[n])
        @(posedge clk_f);
      $display("CLOCKS disabled_gates: link %0d disable taken at clk_f %0d, last gated clock change at %0d", n, taken,
               gated_last[n]);
      while (cycle_now() < taken + DISABLE_SETTLE + DISABLE_CYCLES)
        @(posedge clk_f);
      for (int c = 0; c < 3; c++) begin
        if (gated_edges[n][c] == at_start[n][c])
          fail($sformatf("link %0d gated clock %0d never ran before the disable", n, c));
        for (int m = 0; m < LINKS; m++)
          if (m != n && gated_edges[m][c] - at_start[m][c] < DISABLE_CYCLES / 4)
            fail($sformatf("link %0d gated clock %0d stopped while link %0d was disabled", m, c, n));
      end
      offer_control(n, 32'h3, 8'(16 * n + 2), taken);
      still_to[n] = taken;
      await_response(n, 32'h3, 8'(16 * n + 2));
      for (int c = 0; c < 3; c++)
        at_start[n][c] = gated_edges[n][c];
      run_cycles(100);
      for (int c = 0; c < 3; c++)
        if (gated_edges[n][c] - at_start[n][c] < 100 / 4)
          fail($sformatf("link %0d gated clock %0d did not start again after the enable", n, c));
      if (!fr_tx_ready[n])
        fail($sformatf("link %0d not released 100 clk_f cycles after the enable", n));
      $display("CLOCKS disabled_gates: link %0d still from clk_f %0d to %0d", n, still_from[n], still_to[n]);
    end
    read_watch = 0;
    for (int n = 0; n < LINKS; n++) begin
      $display("CLOCKS disabled_gates: link %0d codeword buffer read clocks changed %0d times on an all-zero line", n,
               read_edges[n]);
      if (read_edges[n] != 0)
        fail($sformatf("link %0d codeword buffer read clocks changed %0d times, with no lock", n, read_edges[n]));
    end
  endtask

  string test_name = "";

  initial begin
    for (int n = 0; n < LINKS; n++) begin
      for (int c = 0; c < 3; c++)
        gated_edges[n][c] = 0;
      still_from[n] = -1;
      still_to[n] = -1;
      gated_last[n] = -1;
      response_seen[n] = 0;
    end
    void'($value$plusargs("test=%s", test_name));

    // the four-state start is known from the clear at the first release on
    run_cycles(20);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    run_cycles(40);
    spacing_on = 1;

    case (test_name)
      "divider_start": run_divider_start();
      "divider_upset": run_divider_upset();
      "disabled_gates": run_disabled_gates();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (failures == 0) begin
      $display("CLOCKS PASS %s", test_name);
    end else begin
      $display("CLOCKS FAIL %0d failures in %s", failures, test_name);
      $error("clock check failed");
    end
    $finish;
  end

endmodule
