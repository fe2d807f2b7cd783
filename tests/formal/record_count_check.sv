// Properties of gpm_record_count from any state and for any inputs.
module record_count_check (
    input         clk,
    input         clear,
    input         record_sent,
    input  [63:0] record_data
);

    wire [31:0] records;
    wire [31:0] errors;

    gpm_record_count u_counters (
        .clk         (clk),
        .clear       (clear),
        .record_sent (record_sent),
        .record_data (record_data),
        .records     (records),
        .errors      (errors)
    );

    // PREVIOUS EDGE
    reg        past_valid = 1'b0;
    reg        past_clear;
    reg        past_sent;
    reg [63:0] past_data;
    reg [31:0] past_records;
    reg [31:0] past_errors;

    always @(posedge clk) begin
        past_valid <= 1'b1;
        past_clear <= clear;
        past_sent <= record_sent;
        past_data <= record_data;
        past_records <= records;
        past_errors <= errors;
    end

    wire counted = past_valid & ~past_clear & past_sent;
    wire error_counted = counted & past_data[47];
    wire held = past_valid & ~past_clear & ~past_sent;

    // FULL FLAGS
    // The counters keep whether a half is full in a flag of its own. The
    // proof starts from any state in which the flags agree with the counts,
    // as they do after a clear, and shows that they go on agreeing.
    wire flags_agree = (u_counters.record_low_full == (u_counters.record_low == 16'hFFFF))
                     & (u_counters.error_full == (u_counters.error_count == 16'hFFFF));

    always @(*) begin
        if (!past_valid)
            assume (flags_agree);
        else
            assert (flags_agree);
    end

    // CLEAR
    always @(*) begin
        if (past_valid && past_clear) begin
            assert (records == 32'd0);
            assert (errors == 32'd0);
        end
    end

    // RECORDS
    always @(*) begin
        if (counted)
            assert (records == past_records + 32'd1);
        if (counted && past_records == 32'hFFFF_FFFF)
            assert (records == 32'd0);
        if (held)
            assert (records == past_records);
    end

    // ERRORS
    always @(*) begin
        if (error_counted) begin
            assert (errors[31:16] == past_data[63:48]);
            if (past_errors[15:0] == 16'hFFFF)
                assert (errors[15:0] == 16'hFFFF);
            else
                assert (errors[15:0] == past_errors[15:0] + 16'd1);
        end
        if (past_valid && !past_clear && !error_counted)
            assert (errors == past_errors);
    end

    // REACHED
    always @(*) begin
        cover (counted && past_records == 32'hFFFF_FFFF && records == 32'd0);
        cover (error_counted && past_errors[15:0] == 16'hFFFF && errors[31:16] != past_errors[31:16]);
        cover (past_valid && past_clear && past_sent && past_data[47] && past_records != 32'd0);
    end

endmodule
