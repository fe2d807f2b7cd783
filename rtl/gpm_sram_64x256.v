// Single-port 64 x 256 SRAM macro with its read register.
module gpm_sram_64x256 (
    input          clk,
    input          test_enable,
    input          enable,
    input          write,
    input  [5:0]   address,
    input  [255:0] write_data,
    output [255:0] read_data
);

    wire [255:0] macro_data;
    wire         macro_clk;
    reg  [255:0] read_data_q;

    // The macro draws its clock power on every edge, so its clock runs only in
    // cycles that access it. rd_out holds while ce_in is low either way.
    gpm_clock_gate u_macro_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_64x256 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    always @(posedge clk)
        read_data_q <= macro_data;

    assign read_data = read_data_q;

endmodule
