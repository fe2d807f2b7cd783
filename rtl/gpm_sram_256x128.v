// Single-port 256 x 128 SRAM macro with its read register.
module gpm_sram_256x128 (
    input          clk,
    input          enable,
    input          write,
    input  [7:0]   address,
    input  [127:0] write_data,
    output [127:0] read_data
);

    wire [127:0] macro_data;
    reg  [127:0] read_data_q;

    fakeram_256x128 u_macro (
        .clk     (clk),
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
