// Single-port 256 x 256 SRAM macro of one prediction side, written in halves, with its read register.
module gpm_sram_256x256 (
    input          clk,
    input          test_enable,
    input          low_enable,
    input          low_write,
    input          high_enable,
    input          high_write,
    input  [7:0]   address,
    input  [127:0] write_data,
    output [255:0] read_data
);

    wire [255:0] macro_data;
    wire         macro_clk;
    wire         hold_clk;
    reg  [127:0] held_q;                // half 0 of the tile being written
    reg  [255:0] read_data_q;

    // HALF 0 HOLD
    // The macro has no write mask, so half 0 of a tile waits here and goes in
    // with half 1. The hold is not forwarded: a read of a word whose half 0 is
    // held returns the old word. The sequencer never issues one, because the
    // intake writes predictions only while it holds the claim.
    // The hold register has a clock gate of its own rather than an enable, so
    // that it needs no multiplexer in front of each bit.
    wire low_half_write = low_enable & low_write;

    gpm_clock_gate u_hold_clock_gate (
        .clk         (clk),
        .enable      (low_half_write),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk)
        held_q <= write_data;

    // MACRO
    wire macro_enable = high_enable | (low_enable & ~low_write);

    // The macro draws its clock power on every edge, so its clock runs only in
    // cycles that access it. rd_out holds while ce_in is low either way.
    gpm_clock_gate u_macro_clock_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_256x256 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_enable),
        .we_in   (high_write),
        .addr_in (address),
        .wd_in   ({write_data, held_q}),
        .rd_out  (macro_data)
    );

    always @(posedge clk)
        read_data_q <= macro_data;

    assign read_data = read_data_q;

`ifndef SYNTHESIS
    // HELD HALF CHECK
    // Half 0 leaves the macro idle, no read may come while half 0 is held, and
    // half 1 must be the next write after it, at its address. A half 0 that
    // never gets its half 1 (a CU cut short by job_last, or a core reset) is
    // overwritten by the next half 0, so a second half 0 is not an error.
    reg       check_held;
    reg [7:0] check_address;

    wire high_half_write = high_enable & high_write;
    wire macro_read = macro_enable & ~high_write;

    // Plain code rather than assertions, so that it runs in every simulation,
    // and $fatal, since some simulators carry on after $error.
    always @(posedge clk) begin
        if (low_half_write === 1'b1 && high_enable === 1'b0 && macro_enable !== 1'b0)
            $fatal(1, "gpm_sram_256x256: macro accessed for half 0 at 0x%02h", address);
        if (macro_read === 1'b1 && (check_held === 1'b1 || low_half_write === 1'b1))
            $fatal(1, "gpm_sram_256x256: read of 0x%02h while half 0 of 0x%02h is held", address, check_address);
        if (high_half_write === 1'b1 && (check_held !== 1'b1 || low_half_write !== 1'b0))
            $fatal(1, "gpm_sram_256x256: half 1 written at 0x%02h with no half 0 held", address);
        if (high_half_write === 1'b1 && check_held === 1'b1 && check_address !== address)
            $fatal(1, "gpm_sram_256x256: half 1 written at 0x%02h, half 0 held for 0x%02h", address, check_address);
        if (low_half_write === 1'b1) begin
            check_held <= 1'b1;
            check_address <= address;
        end else if (high_half_write === 1'b1) begin
            check_held <= 1'b0;
        end
    end
`endif

endmodule
