module gf_multiply (
    input  wire [9:0] a,
    input  wire [9:0] b,
    output wire [9:0] product
);

    // x^10 = x^3 + 1
    function [9:0] alpha_power(input integer exponent);
        integer step;
        begin
            alpha_power = 10'd1;
            for (step = 0; step < exponent; step = step + 1)
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
        end
    endfunction

    // partial product a[i] & b[j] sits at bit 10*i + j and lands on the bits of alpha^(i+j)
    function [99:0] reduction_mask(input [3:0] bit_index);
        integer i, j;
        reg [9:0] monomial;
        begin
            reduction_mask = 100'd0;
            for (i = 0; i < 10; i = i + 1)
                for (j = 0; j < 10; j = j + 1) begin
                    monomial = alpha_power(i + j);
                    reduction_mask[10*i + j] = monomial[bit_index];
                end
        end
    endfunction

    wire [99:0] partial;

    genvar i, j, n;
    generate
        for (i = 0; i < 10; i = i + 1) begin : g_row
            for (j = 0; j < 10; j = j + 1) begin : g_column
                assign partial[10*i + j] = a[i] & b[j];
            end
        end

        for (n = 0; n < 10; n = n + 1) begin : g_bit
            localparam [99:0] MASK = reduction_mask(n);
            assign product[n] = ^(partial & MASK);
        end
    endgenerate

endmodule
