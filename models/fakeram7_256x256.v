// Behavioural model of the 256 x 256 SRAM macro, read-first on a write.
module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [255:0] wd_in;
    input              clk;
    input              ce_in;

    reg [255:0] mem [0:255];

    // A write returns the old word on rd_out, and rd_out holds while ce_in is low
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end
`ifdef MACRO_IDLE_NOISE
        // A macro whose output flips after an idle edge, to show that no
        // reader uses rd_out after one
        else begin
            rd_out <= ~rd_out;
        end
`endif
    end

endmodule
