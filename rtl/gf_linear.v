module gf_linear #(
    parameter integer SCALE_POWER = 0,
    parameter integer SQUARINGS = 0
) (
    input  wire [9:0] a,
    output wire [9:0] product
);

    // product = alpha^SCALE_POWER * a^(2^SQUARINGS), a linear map over GF(2)
    function [9:0] field_multiply(input [9:0] x, input [9:0] y);
        integer step;
        reg [9:0] shifted;
        begin
            field_multiply = 10'd0;
            shifted = x;
            for (step = 0; step < 10; step = step + 1) begin
                if (y[step])
                    field_multiply = field_multiply ^ shifted;
                shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
            end
        end
    endfunction

    function [9:0] alpha_power(input integer exponent);
        integer remaining, step;
        reg [9:0] base;
        begin
            remaining = ((exponent % 1023) + 1023) % 1023;
            alpha_power = 10'd1;
            base = 10'd2;
            for (step = 0; step < 10; step = step + 1) begin
                if (remaining % 2 == 1)
                    alpha_power = field_multiply(alpha_power, base);
                base = field_multiply(base, base);
                remaining = remaining / 2;
            end
        end
    endfunction

    function [9:0] column_mask(input [3:0] bit_index);
        integer j;
        reg [9:0] column;
        begin
            column_mask = 10'd0;
            for (j = 0; j < 10; j = j + 1) begin
                column = alpha_power(SCALE_POWER + j * (1 << SQUARINGS));
                column_mask[j] = column[bit_index];
            end
        end
    endfunction

    genvar n;
    generate
        for (n = 0; n < 10; n = n + 1) begin : g_bit
            localparam [9:0] MASK = column_mask(n);
            assign product[n] = ^(a & MASK);
        end
    endgenerate

endmodule
