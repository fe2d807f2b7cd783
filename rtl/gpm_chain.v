// Result chain stage that forwards the south neighbor's records and inserts the local one.
module gpm_chain (
    input         clk,
    input         rst,
    input         rst_next,             // rst in the next cycle

    input         chain_s_valid,
    input  [63:0] chain_s_data,
    output        chain_s_credit,

    output        chain_n_valid,
    output [63:0] chain_n_data,
    input         chain_n_credit,

    input         local_valid,
    input  [63:0] local_data,
    output        local_taken,
    output        local_sent
);

    // SOUTH INPUT REGISTERS

    reg        granted;                 // first credit returned, south input live
    reg        south_valid;
    reg [63:0] south_data;

    always @(posedge clk) begin
        if (rst)
            south_valid <= 1'b0;
        else
            south_valid <= chain_s_valid & granted;
    end

    always @(posedge clk)
        south_data <= chain_s_data;

    // RECEIVE FIFO

    reg [63:0] fifo_data [0:7];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  fifo_count;

    wire        fifo_empty = (fifo_count == 4'd0);
    wire [63:0] fifo_head = fifo_data[read_pointer];

    always @(posedge clk) begin
        if (south_valid)
            fifo_data[write_pointer] <= south_data;
    end

    // NORTH CREDITS

    reg       credit_in;
    reg [3:0] credit_count;

    wire credit_held = (credit_count != 4'd0);
    wire send_pass = credit_held & ~fifo_empty;
    wire send_local = credit_held & fifo_empty & ~south_valid & local_valid;
    wire send = send_pass | send_local;

    always @(posedge clk) begin
        if (rst) begin
            credit_in <= 1'b0;
            credit_count <= 4'd0;
        end else begin
            credit_in <= chain_n_credit;
            credit_count <= credit_count + {3'd0, credit_in} - {3'd0, send};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (south_valid)
                write_pointer <= write_pointer + 3'd1;
            if (send_pass)
                read_pointer <= read_pointer + 3'd1;
            fifo_count <= fifo_count + {3'd0, south_valid} - {3'd0, send_pass};
        end
    end

    // NORTH OUTPUT REGISTERS

    reg        north_valid;
    reg [63:0] north_data;
    reg        north_local;             // north register holds this block's own record

    always @(posedge clk) begin
        if (rst)
            north_valid <= 1'b0;
        else
            north_valid <= send;
    end

    // No load at the first edge of a reset, whose send still follows the state
    // from before it, so chain_n_data holds from then on.
    always @(posedge clk) begin
        if (send && !rst) begin
            north_data <= send_pass ? fifo_head : local_data;
            north_local <= send_local;
        end
    end

    assign chain_n_valid = north_valid;
    assign chain_n_data = north_data;
    assign local_taken = send_local;
    assign local_sent = north_valid & north_local;

    // SOUTH CREDIT GRANT

    // Credits wait 32 cycles after reset so that a neighbor released up to 16 cycles later still counts them
    reg [4:0] wait_count;
    reg       wait_done;
    reg [3:0] credits_owed;
    reg       credit_out;

    wire grant_start = ~wait_done & (wait_count == 5'd31);
    wire grant = (credits_owed != 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            wait_count <= 5'd0;
            wait_done <= 1'b0;
            credits_owed <= 4'd0;
            credit_out <= 1'b0;
            granted <= 1'b0;
        end else begin
            if (~wait_done)
                wait_count <= wait_count + 5'd1;
            if (grant_start)
                wait_done <= 1'b1;
            credits_owed <= credits_owed + (grant_start ? 4'd8 : 4'd0) + {3'd0, send_pass} - {3'd0, grant};
            credit_out <= grant & ~rst_next;    // no credit while rst is asserted
            if (grant)
                granted <= 1'b1;
        end
    end

    assign chain_s_credit = credit_out;

endmodule
