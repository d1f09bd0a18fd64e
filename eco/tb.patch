--- a/tb/adelboden_fec_tb.sv
+++ b/tb/adelboden_fec_tb.sv
@@ -204,6 +204,7 @@
   int response_wait_max = 0;
   bit [63:0] last_response [LINKS];
   int control_model [LINKS];
+  bit hold_model [LINKS];
   int status_expect [LINKS];
   longint counter_reads [LINKS][4];
   longint fec_quiet_until [LINKS];
@@ -437,6 +438,7 @@
   function automatic bit [63:0] random_request(input int n);
     int choice;
     bit [7:0] address;
+    bit [63:0] request;
     choice = $urandom % 16;
     address = 8'($urandom % 6);
     case (choice)
@@ -447,7 +449,13 @@
       10: return make_request(n, 8'h02, 8'h00, 32'h1);
       11: return make_request(n, 8'h02, 8'(1 + $urandom % 5), $urandom);
       12: return make_request(n, 8'h01, 8'(6 + $urandom % 250), 0);
-      13: return make_request(n, 8'h02, 8'(6 + $urandom % 250), $urandom);
+      13: begin
+        request = make_request(n, 8'h02, 8'(6 + $urandom % 250), $urandom);
+        // a write to the counter hold keeps it clear, so these runs count every codeword
+        if (request[23:16] == 8'h06)
+          request[24] = 1'b0;
+        return request;
+      end
       14: return make_request(n, 8'(3 + $urandom % 253), address, $urandom);
       default: return make_request(n, 8'h00, address, 0);
     endcase
@@ -464,6 +472,10 @@
     value = request[55:24];
     tag = request[63:56];
     value_known = 1;
+    if (address == 8'h06 && opcode == 8'h01)
+      return {tag, 31'h0, hold_model[n], address, 8'h81, 8'h5C};
+    if (address == 8'h06 && opcode == 8'h02)
+      return {tag, 31'h0, value[0], address, 8'h82, 8'h5C};
     if (address > 8'h05 || (opcode != 8'h01 && opcode != 8'h02) || (opcode == 8'h02 && address != 8'h00))
       return {tag, 32'h0, address, 8'h80, 8'h5C};
     if (opcode == 8'h02)
@@ -560,6 +572,8 @@
         fec_quiet_until[n] = h_count + 800;
       control_model[n] = int'(request[25:24]);
     end
+    if (data[15:8] == 8'h82 && request[23:16] == 8'h06)
+      hold_model[n] = request[24];
     if (data[15:8] == 8'h81 && request[23:16] >= 8'h02 && request[23:16] <= 8'h05)
       counter_reads[n][request[23:16] - 2] += longint'(data[39:24]);
   endtask
@@ -1306,6 +1320,7 @@
     for (int tag = 0; tag < 256; tag++)
       request_state[n][tag] = REQ_FREE;
     control_model[n] = 3;
+    hold_model[n] = 0;
     status_expect[n] = -1;
     injected_symbols[n] = 0;
     injected_codewords[n] = 0;
@@ -2188,6 +2203,245 @@
     end
   endtask
 
+  // counter hold run
+  localparam int HOLD_LAST_CW = 24;
+
+  int hold_checks = 0;
+
+  // the last response of a link must be the one to the request with this tag, exactly as given
+  task automatic check_answer(input int n, input bit [7:0] tag, input bit [7:0] address, input bit [7:0] status,
+                              input bit [31:0] answer, input string step);
+    bit [63:0] expected;
+    expected = {tag, answer, address, status, 8'h5C};
+    hold_checks++;
+    if (last_response[n] != expected)
+      fail($sformatf("link %0d %s: response %016x, expected %016x", n, step, last_response[n], expected));
+  endtask
+
+  task automatic expect_one(input int n, input bit [7:0] opcode, input bit [7:0] address, input bit [31:0] value,
+                            input bit [7:0] status, input bit [31:0] answer, input string step);
+    bit [63:0] request;
+    issue(n, opcode, address, value);
+    request = request_ring[n][(request_tail[n] - 1) % 64].data;
+    wait_idle(n);
+    check_answer(n, request[63:56], address, status, answer, step);
+  endtask
+
+  // the same request on every link at once
+  task automatic expect_all(input bit [7:0] opcode, input bit [7:0] address, input bit [31:0] value,
+                            input bit [7:0] status, input bit [31:0] answer, input string step);
+    bit [63:0] request [LINKS];
+    for (int n = 0; n < LINKS; n++) begin
+      issue(n, opcode, address, value);
+      request[n] = request_ring[n][(request_tail[n] - 1) % 64].data;
+    end
+    for (int n = 0; n < LINKS; n++)
+      wait_idle(n);
+    for (int n = 0; n < LINKS; n++)
+      check_answer(n, request[n][63:56], address, status, answer, step);
+  endtask
+
+  // clearing reads of the four counters of one link
+  task automatic expect_counts(input int n, input longint symbols, input longint codewords,
+                               input longint uncorrectable, input longint losses, input string step);
+    longint expected [4];
+    expected[0] = symbols;
+    expected[1] = codewords;
+    expected[2] = uncorrectable;
+    expected[3] = losses;
+    for (int c = 0; c < 4; c++)
+      expect_one(n, 8'h01, 8'(2 + c), 32'h0, 8'h81, 32'(expected[c]), $sformatf("counter %02x %s", 2 + c, step));
+  endtask
+
+  // until word pos of codeword k has been delivered on link n
+  task automatic wait_word(input int n, input int k, input int pos);
+    longint start;
+    start = cycle_now();
+    while (rx_k[n] < k || (rx_k[n] == k && rx_pos[n] < pos)) begin
+      #(period_ns * 2.0);
+      if (cycle_now() - start > longint'(k + 8) * CW_CYCLES) begin
+        fail($sformatf("link %0d did not reach word %0d of codeword %0d", n, pos, k));
+        return;
+      end
+    end
+    if (rx_k[n] != k)
+      fail($sformatf("link %0d was past codeword %0d before its request", n, k));
+  endtask
+
+  function automatic int vector_uncorrectable(input int first_cw, input int last_cw);
+    int count;
+    count = 0;
+    for (int cw = first_cw; cw <= last_cw; cw++)
+      if (!vec_info[cw][8])
+        count++;
+    return count;
+  endfunction
+
+  // correctable errors on every link over five codewords, then four zero codewords that end each lock
+  task automatic errors_and_loss();
+    int baseline [LINKS];
+    for (int n = 0; n < LINKS; n++) begin
+      error_plan[n] = EP_CORRECTABLE;
+      error_from[n] = tx_word[n] / CW_PMA + 2;
+      error_to[n] = error_from[n] + 4;
+    end
+    for (int n = 0; n < LINKS; n++)
+      wait_codeword_index(n, error_to[n] + 3);
+    for (int n = 0; n < LINKS; n++) begin
+      error_plan[n] = EP_NONE;
+      baseline[n] = resyncs[n];
+      zero_codewords[n] = 4;
+    end
+    for (int n = 0; n < LINKS; n++)
+      wait_resync(n, baseline[n], 16);
+    for (int n = 0; n < LINKS; n++)
+      check_loss_gap(n);
+  endtask
+
+  // The write that sets or clears the hold of link 0 is sent at word 40 of a clean codeword of the vector, about
+  // half a codeword period from the end of the Chien search of the uncorrectable codeword on either side.
+  task automatic run_hold();
+    int set_cw;
+    int clear_cw;
+    int first_count;
+    int held_count;
+    int last_count;
+    int total;
+    longint symbols [3];
+    longint codewords [3];
+    int baseline;
+    bit [31:0] value;
+
+    // uncorrectable codewords from the vector, every other one from codeword 2 on
+    for (int n = 0; n < LINKS; n++) begin
+      line_mode[n] = LINE_VECTOR_ARMED;
+      rx_mode[n] = RX_VECTOR;
+      vector_start_cw[n] = 0;
+      vector_end_cw[n] = HOLD_LAST_CW;
+      rx_k[n] = 0;
+    end
+    start_reset();
+
+    // reset value, write and read, the value bits above 0, other opcodes and addresses
+    expect_all(8'h01, 8'h06, 32'h0, 8'h81, 32'h0, "reset value");
+    expect_all(8'h02, 8'h06, 32'h1, 8'h82, 32'h1, "write 1");
+    expect_all(8'h01, 8'h00, 32'h0, 8'h81, 32'h3, "control after a write of 1 to 06");
+    expect_all(8'h01, 8'h06, 32'h0, 8'h81, 32'h1, "read back 1");
+    expect_all(8'h02, 8'h06, 32'hFFFF_FFFE, 8'h82, 32'h0, "write of FFFFFFFE");
+    expect_all(8'h01, 8'h06, 32'h0, 8'h81, 32'h0, "read back 0");
+    expect_all(8'h02, 8'h00, 32'h3, 8'h82, 32'h3, "control write");
+    expect_all(8'h01, 8'h06, 32'h0, 8'h81, 32'h0, "read after a control write");
+    expect_all(8'h02, 8'h06, 32'hFFFF_FFFF, 8'h82, 32'h1, "write of FFFFFFFF");
+    expect_all(8'h01, 8'h00, 32'h0, 8'h81, 32'h3, "control after writes to 06");
+    expect_all(8'h00, 8'h06, 32'h0, 8'h80, 32'h0, "opcode 00 to 06");
+    expect_all(8'h03, 8'h06, 32'h0, 8'h80, 32'h0, "opcode 03 to 06");
+    expect_all(8'hFF, 8'h06, 32'hFFFF_FFFF, 8'h80, 32'h0, "opcode FF to 06");
+    expect_all(8'h01, 8'h06, 32'h0, 8'h81, 32'h1, "read after error responses");
+    expect_all(8'h01, 8'h07, 32'h0, 8'h80, 32'h0, "read of 07");
+    expect_all(8'h02, 8'h07, 32'h1, 8'h80, 32'h0, "write of 07");
+    expect_all(8'h02, 8'h06, 32'h0, 8'h82, 32'h0, "write 0");
+    expect_all(8'h01, 8'h06, 32'h0, 8'h81, 32'h0, "read back 0 after 1");
+    $display("hold: %0d register responses as expected on %0d links, delivering codeword %0d", hold_checks, LINKS,
+             rx_k[0]);
+
+    // link 0 held over three uncorrectable codewords of the vector, links 1 and 2 count on
+    set_cw = rx_k[0] + 2 > 7 ? rx_k[0] + 2 : 7;
+    if (set_cw % 2 == 0)
+      set_cw++;
+    clear_cw = set_cw + 6;
+    if (clear_cw + 6 > HOLD_LAST_CW)
+      fail($sformatf("register checks ran to codeword %0d, too late for the vector", rx_k[0]));
+    first_count = vector_uncorrectable(1, set_cw);
+    held_count = vector_uncorrectable(set_cw, clear_cw);
+    last_count = vector_uncorrectable(clear_cw, HOLD_LAST_CW);
+    total = vector_uncorrectable(1, HOLD_LAST_CW);
+    wait_word(0, set_cw, 40);
+    expect_one(0, 8'h02, 8'h06, 32'h1, 8'h82, 32'h1, "hold set in codeword");
+    wait_word(0, set_cw + 4, 40);
+    expect_counts(0, 0, 0, first_count, 0, "read while held");
+    expect_counts(0, 0, 0, 0, 0, "read again while held");
+    wait_word(0, clear_cw, 40);
+    expect_one(0, 8'h02, 8'h06, 32'h0, 8'h82, 32'h0, "hold cleared in codeword");
+    for (int n = 0; n < LINKS; n++)
+      wait_codeword_index(n, HOLD_LAST_CW + 2);
+    expect_counts(0, 0, 0, last_count, 0, "read after the hold");
+    for (int n = 1; n < LINKS; n++)
+      expect_counts(n, 0, 0, total, 0, "of a link not held");
+    $display("hold: link 0 held from codeword %0d to %0d: %0d uncorrectable codewords before, %0d held, %0d after; links 1 and 2 counted %0d",
+             set_cw, clear_cw, first_count, held_count, last_count, total);
+
+    // rst_n clears every hold bit
+    expect_all(8'h02, 8'h06, 32'h1, 8'h82, 32'h1, "hold set before rst_n");
+    for (int n = 0; n < LINKS; n++) begin
+      rx_mode[n] = RX_IGNORE;
+      line_mode[n] = LINE_LOOP;
+    end
+    pulse_rst_n(20, 0);
+    for (int n = 0; n < LINKS; n++)
+      rx_mode[n] = RX_LOOP;
+    expect_all(8'h01, 8'h06, 32'h0, 8'h81, 32'h0, "after rst_n");
+    wait_all_resync(8);
+    for (int n = 0; n < LINKS; n++)
+      status_expect[n] = 1;
+
+    // link 2 held over corrections and a lock loss, between two intervals that it counts
+    errors_and_loss();
+    symbols[0] = injected_symbols[2];
+    codewords[0] = injected_codewords[2];
+    expect_one(2, 8'h02, 8'h06, 32'h1, 8'h82, 32'h1, "hold set after the first interval");
+    errors_and_loss();
+    symbols[1] = injected_symbols[2] - symbols[0];
+    codewords[1] = injected_codewords[2] - codewords[0];
+    expect_counts(2, symbols[0], codewords[0], 0, 1, "read while held");
+    expect_counts(2, 0, 0, 0, 0, "read again while held");
+    expect_one(2, 8'h02, 8'h06, 32'h0, 8'h82, 32'h0, "hold cleared after the second interval");
+    errors_and_loss();
+    symbols[2] = injected_symbols[2] - symbols[0] - symbols[1];
+    codewords[2] = injected_codewords[2] - codewords[0] - codewords[1];
+    expect_counts(2, symbols[2], codewords[2], 0, 1, "read after the hold");
+    for (int n = 0; n < 2; n++)
+      check_counters(n, injected_symbols[n], injected_codewords[n], 0, 3);
+    $display("hold: link 2 counted %0d symbols in %0d codewords and a lock loss, held %0d in %0d and a lock loss, counted %0d in %0d and a lock loss",
+             symbols[0], codewords[0], symbols[1], codewords[1], symbols[2], codewords[2]);
+    $display("hold: links 0 and 1 counted %0d and %0d symbols in %0d and %0d codewords and 3 lock losses each",
+             injected_symbols[0], injected_symbols[1], injected_codewords[0], injected_codewords[1]);
+
+    // the link reset of link 1 clears its bit alone
+    expect_one(1, 8'h02, 8'h06, 32'h1, 8'h82, 32'h1, "hold set before rst_link_n");
+    expect_one(0, 8'h02, 8'h06, 32'h1, 8'h82, 32'h1, "hold set before rst_link_n of link 1");
+    baseline = resyncs[1];
+    pulse_rst_link(1, 30);
+    for (int n = 0; n < LINKS; n++)
+      expect_one(n, 8'h01, 8'h06, 32'h0, 8'h81, 32'(n == 0), "after rst_link_n of link 1");
+    wait_resync(1, baseline, 8);
+    status_expect[1] = 1;
+
+    // a link disable keeps the bit
+    write_register(0, 32'h2);
+    disabled_check[0] = 1;
+    rx_mode[0] = RX_IGNORE;
+    wait_f(24);
+    tx_zero_check[0] = 1;
+    rx_mode[0] = RX_OFF;
+    status_expect[0] = 0;
+    wait_f(2 * CW_CYCLES);
+    expect_one(0, 8'h01, 8'h06, 32'h0, 8'h81, 32'h1, "while disabled");
+    baseline = resyncs[0];
+    tx_zero_check[0] = 0;
+    link_state_reset(0);
+    control_model[0] = 2;
+    hold_model[0] = 1;
+    rx_mode[0] = RX_LOOP;
+    disabled_check[0] = 0;
+    issue(0, 8'h02, 8'h00, 32'h3);
+    wait_idle(0);
+    wait_resync(0, baseline, 8);
+    status_expect[0] = 1;
+    expect_one(0, 8'h01, 8'h06, 32'h0, 8'h81, 32'h1, "after the link enable");
+    read_register(0, 8'h01, value);
+    $display("hold: %0d exact responses checked", hold_checks);
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     trace = $test$plusargs("trace");
@@ -2276,10 +2530,20 @@
       end
       "zeroline": begin
         watchdog_cycles = 30000;
-        require_file("tests/cases/config_kat.hex");
-        $readmemh("tests/cases/config_kat.hex", config_kat);
+        require_file("build/adelboden_fec3_eco1/patched/tests/cases/config_kat.hex");
+        $readmemh("build/adelboden_fec3_eco1/patched/tests/cases/config_kat.hex", config_kat);
         run_zeroline();
       end
+      "hold": begin
+        watchdog_cycles = 60000;
+        require_file("tests/cases/rx_uncorrectable_pma.hex");
+        $readmemh("tests/cases/rx_uncorrectable_pma.hex", vec_pma);
+        require_file("tests/cases/rx_uncorrectable_words.hex");
+        $readmemh("tests/cases/rx_uncorrectable_words.hex", vec_words);
+        require_file("tests/cases/rx_uncorrectable_info.hex");
+        $readmemh("tests/cases/rx_uncorrectable_info.hex", vec_info);
+        run_hold();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     settle_all();
