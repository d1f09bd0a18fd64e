# clock tree buffers in LVT: with the builder's RVT buffers the first layout at 775.8 ps reached 362.9 ps of clk_f
# insertion at SS against the 350 ps limit (r34), one level deeper than release 2.1's tree
export CTS_ARGS += -buf_list {$(addsuffix _ASAP7_75t_L,BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f \
    BUFx16f BUFx24)}
