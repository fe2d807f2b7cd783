// Pin register and distribution pipeline for one synchronous reset.
module gpm_reset_pipe (
    input  clk,
    input  reset_n,
    output reset
);

    reg       pin_n;
    reg [1:0] pipe_n;

    always @(posedge clk) begin
        pin_n <= reset_n;
        pipe_n <= {pipe_n[0], pin_n};
    end

    assign reset = ~pipe_n[1];

endmodule
