// Counters of the local records and error records that the block sends on chain_n.
module gpm_record_count (
    input         clk,
    input         clear,                // register domain reset, from clk_cfg
    input         record_sent,
    input  [63:0] record_data,
    output [31:0] records,
    output [31:0] errors
);

    // The record count is kept in two halves, and whether the lower half is
    // full is kept in a register. The upper half then counts on that flag, so
    // no path runs through a 32-bit increment at 1.125 GHz. The error count
    // keeps its saturation the same way.

    reg [15:0] record_low;
    reg [15:0] record_high;
    reg        record_low_full;         // record_low holds 16'hFFFF
    reg [15:0] error_count;
    reg        error_full;              // error_count holds 16'hFFFF
    reg [15:0] error_tag;

    wire error_sent = record_sent & record_data[47];

    always @(posedge clk) begin
        if (clear) begin
            record_low <= 16'd0;
            record_high <= 16'd0;
            record_low_full <= 1'b0;
            error_count <= 16'd0;
            error_full <= 1'b0;
            error_tag <= 16'd0;
        end else begin
            if (record_sent) begin
                record_low <= record_low + 16'd1;
                record_low_full <= (record_low == 16'hFFFE);
            end
            if (record_sent & record_low_full)
                record_high <= record_high + 16'd1;
            if (error_sent & ~error_full) begin
                error_count <= error_count + 16'd1;
                error_full <= (error_count == 16'hFFFE);
            end
            if (error_sent)
                error_tag <= record_data[63:48];
        end
    end

    assign records = {record_high, record_low};
    assign errors = {error_tag, error_count};

endmodule
