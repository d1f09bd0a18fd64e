module codeword_buffer #(
    parameter LINKS = 3
) (
    // clocks, reset, divider phase, clock gate test enable
    input             clk_f,
    input             clk_h,
    input             rst_dp,
    input      [1:0]  phase,
    input             test_en,

    // symbol pairs from rx_pma_gearbox
    input      [19:0] pair,
    input             pair_first,

    // read-back request from codeword_lock, 9 cycles after the anchor
    input             read_start,
    input             read_deliver,

    // to chien_forney, one pair per cycle
    output reg        rd_valid,
    output reg        rd_first,
    output reg        rd_deliver,
    output reg [19:0] rd_pair
);

    // two more cycles at three links and more, for the solver's transport stages
    localparam SOLVER_WAIT = 14 * LINKS + (LINKS > 2 ? 17 : 15);

    // the first read request is issued 5 + SOLVER_WAIT cycles after the anchor
    localparam [6:0] START_DELAY = SOLVER_WAIT - 6;

    // a word is read back (261 + SOLVER_WAIT) / 2 clk_h cycles after it was written
    localparam READ_LAG = (261 + SOLVER_WAIT) / 2;
    localparam READ_RESET = 192 - READ_LAG;

    localparam [7:0] LAST_ADDRESS = 8'd191;
    localparam [7:0] LAST_WORD    = 8'd131;

    // registers feeding the macros change on clk_h edges only; the local copy of the
    // divider phase keeps its wide fanout inside the buffer
    reg clk_h_edge;

    always @(posedge clk_f)
        clk_h_edge <= !phase[0];

    // word assembly and write port
    reg  [19:0] pair_early;
    reg         first_early;
    reg  [45:0] write_data;
    reg  [7:0]  write_address;
    reg  [5:0]  write_select;

    wire [7:0]  write_next = (write_address == LAST_ADDRESS) ? 8'd0 : write_address + 8'd1;

    always @(posedge clk_f)
        pair_early <= pair;

    always @(posedge clk_f)
        if (rst_dp)
            first_early <= 1'b0;
        else
            first_early <= pair_first;

    always @(posedge clk_f)
        if (clk_h_edge)
            write_data <= {5'd0, first_early, pair, pair_early};

    always @(posedge clk_f)
        if (rst_dp) begin
            write_address <= 8'd0;
            write_select  <= 6'd0;
        end else if (clk_h_edge) begin
            write_address <= write_next;
            write_select  <= 6'd1 << write_next[7:5];
        end

    // read-back wait
    reg         wait_active;
    reg  [6:0]  wait_count;
    reg         wait_deliver;

    wire        issue_start = wait_active && wait_count == 7'd0;

    always @(posedge clk_f)
        if (rst_dp) begin
            wait_active  <= 1'b0;
            wait_count   <= 7'd0;
            wait_deliver <= 1'b0;
        end else if (read_start) begin
            wait_active  <= 1'b1;
            wait_count   <= START_DELAY;
            wait_deliver <= read_deliver;
        end else if (wait_active) begin
            wait_active <= wait_count != 7'd0;
            wait_count  <= wait_count - 7'd1;
        end

    // read requests, the read address trailing the write address by READ_LAG
    reg         request_valid;
    reg  [7:0]  request_word;
    reg         request_deliver;
    reg  [7:0]  read_address;
    reg  [5:0]  read_select;

    wire [7:0]  read_next    = (read_address == LAST_ADDRESS) ? 8'd0 : read_address + 8'd1;
    wire        request_next = issue_start || (request_valid && request_word != LAST_WORD);

    always @(posedge clk_f)
        if (rst_dp) begin
            request_valid   <= 1'b0;
            request_word    <= 8'd0;
            request_deliver <= 1'b0;
            read_address    <= READ_RESET[7:0];
            read_select     <= 6'd0;
        end else if (clk_h_edge) begin
            request_valid <= request_next;
            read_address  <= read_next;
            read_select   <= request_next ? 6'd1 << read_next[7:5] : 6'd0;
            if (issue_start) begin
                request_word    <= 8'd0;
                request_deliver <= wait_deliver;
            end else if (request_valid) begin
                request_word <= request_word + 8'd1;
            end
        end

    // macros, each with its own read and write clock gate
    wire [5:0]  write_clock;
    wire [5:0]  read_clock;
    wire [45:0] read_data [0:5];

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : bank
            clock_gate write_gate (
                .clk     (clk_h),
                .en      (write_select[m]),
                .test_en (test_en),
                .gclk    (write_clock[m])
            );

            clock_gate read_gate (
                .clk     (clk_h),
                .en      (read_select[m]),
                .test_en (test_en),
                .gclk    (read_clock[m])
            );

            ram_32x46 ram (
                .rclk  (read_clock[m]),
                .ren   (read_select[m]),
                .raddr (read_address[4:0]),
                .rdata (read_data[m]),
                .wclk  (write_clock[m]),
                .wen   (write_select[m]),
                .waddr (write_address[4:0]),
                .wdata (write_data)
            );
        end
    endgenerate

    // read data stage, aligned with the macro outputs
    reg         data_valid;
    reg         data_deliver;
    reg  [5:0]  data_select;

    always @(posedge clk_f)
        if (rst_dp) begin
            data_valid   <= 1'b0;
            data_deliver <= 1'b0;
            data_select  <= 6'd0;
        end else if (clk_h_edge) begin
            data_valid   <= request_valid;
            data_deliver <= request_deliver;
            data_select  <= read_select;
        end

    // one-hot selection, so a macro not read this cycle contributes nothing
    reg  [45:0] read_word;
    integer     bank_index;

    always @(*) begin
        read_word = 46'd0;
        for (bank_index = 0; bank_index < 6; bank_index = bank_index + 1)
            read_word = read_word | (read_data[bank_index] & {46{data_select[bank_index]}});
    end

    // pair output, the earlier pair in the cycle after the macro read
    reg [19:0] pair_late;

    always @(posedge clk_f)
        if (!clk_h_edge) begin
            rd_pair   <= read_word[19:0];
            pair_late <= read_word[39:20];
        end else begin
            rd_pair   <= pair_late;
        end

    always @(posedge clk_f)
        if (rst_dp) begin
            rd_valid   <= 1'b0;
            rd_first   <= 1'b0;
            rd_deliver <= 1'b0;
        end else if (!clk_h_edge) begin
            rd_valid   <= data_valid;
            rd_first   <= data_valid && read_word[40];
            rd_deliver <= data_valid && data_deliver;
        end else begin
            rd_first <= 1'b0;
        end

endmodule
