// Pin register and distribution pipeline for one synchronous reset.
module gpm_reset_pipe (
    input  clk,
    input  reset_n,
    output reset,
    output reset_next               // the value of reset in the next cycle
);

    reg       pin_n;
    reg [1:0] pipe_n;

    always @(posedge clk) begin
        pin_n <= reset_n;
        pipe_n <= {pipe_n[0], pin_n};
    end

    assign reset = ~pipe_n[1];

    // A register that drives a ready or credit output clears on reset_next, so that the
    // output is low in the first cycle in which reset is asserted, and stays low through
    // the reset
    assign reset_next = ~pipe_n[0];

endmodule
