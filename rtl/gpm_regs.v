// AXI4-Lite register file of the block on clk_cfg.
module gpm_regs (
    input          clk,
    input          rst,
    input          rst_next,            // rst in the next cycle

    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_wvalid,
    output         s_axi_wready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    output         s_axi_bvalid,
    input          s_axi_bready,
    output [1:0]   s_axi_bresp,
    input          s_axi_arvalid,
    output         s_axi_arready,
    input  [11:0]  s_axi_araddr,
    output         s_axi_rvalid,
    input          s_axi_rready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,

    input          frame_error,         // from clk_core, held for two of its cycles
    input  [31:0]  records,             // from clk_core
    input  [31:0]  errors,
    output [15:0]  lambda,
    output [127:0] split_bits,
    output [103:0] offset_bits
);

    localparam [31:0] ID_VALUE = 32'h47504D02;

    localparam [9:0] WORD_ID = 10'h000;
    localparam [9:0] WORD_STATUS = 10'h001;
    localparam [9:0] WORD_LAMBDA = 10'h002;
    localparam [9:0] WORD_COMMIT = 10'h003;
    localparam [9:0] WORD_SPLIT = 10'h004;
    localparam [9:0] WORD_OFFSET = 10'h008;
    localparam [9:0] WORD_RECORDS = 10'h00C;
    localparam [9:0] WORD_ERRORS = 10'h00D;

    // CHANNEL STATE

    reg        live;                    // readies held low in and just after reset
    reg        address_held;
    reg [9:0]  held_address;
    reg        data_held;
    reg [31:0] held_data;
    reg [3:0]  held_strobe;
    reg        write_response;
    reg        read_response;
    reg [31:0] read_data;

    wire address_ready = live & ~address_held & ~write_response;
    wire data_ready = live & ~data_held & ~write_response;
    wire read_ready = live & ~read_response;

    wire address_take = s_axi_awvalid & address_ready;
    wire data_take = s_axi_wvalid & data_ready;
    wire read_take = s_axi_arvalid & read_ready;

    wire write_fire = (address_held | address_take) & (data_held | data_take);

    wire [9:0]  write_word = address_held ? held_address : s_axi_awaddr[11:2];
    wire [31:0] write_data = data_held ? held_data : s_axi_wdata;
    wire [3:0]  write_strobe = data_held ? held_strobe : s_axi_wstrb;

    always @(posedge clk) begin
        if (rst) begin
            live <= 1'b0;
            address_held <= 1'b0;
            data_held <= 1'b0;
            write_response <= 1'b0;
            read_response <= 1'b0;
        end else begin
            live <= ~rst_next;              // readies low while rst is asserted

            if (write_fire)
                address_held <= 1'b0;
            else if (address_take)
                address_held <= 1'b1;

            if (write_fire)
                data_held <= 1'b0;
            else if (data_take)
                data_held <= 1'b1;

            if (write_fire)
                write_response <= 1'b1;
            else if (s_axi_bready)
                write_response <= 1'b0;

            if (read_take)
                read_response <= 1'b1;
            else if (s_axi_rready)
                read_response <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (address_take)
            held_address <= s_axi_awaddr[11:2];
        if (data_take) begin
            held_data <= s_axi_wdata;
            held_strobe <= s_axi_wstrb;
        end
    end

    // REGISTER FILE

    reg         frame_error_flag;
    reg [15:0]  lambda_value;           // staging set, written and read over AXI
    reg [127:0] split_value;
    reg [103:0] offset_value;
    reg [15:0]  active_lambda;          // active set, seen by the core
    reg [127:0] active_split;
    reg [103:0] active_offset;

    wire status_clear = write_fire & (write_word == WORD_STATUS) & write_strobe[0] & write_data[0];
    wire commit = write_fire & (write_word == WORD_COMMIT) & write_strobe[0] & write_data[0];
    wire lambda_write = write_fire & (write_word == WORD_LAMBDA);
    wire split_write = write_fire & (write_word[9:2] == WORD_SPLIT[9:2]);
    wire offset_write = write_fire & (write_word[9:2] == WORD_OFFSET[9:2]);

    always @(posedge clk) begin
        if (rst)
            frame_error_flag <= 1'b0;
        else
            frame_error_flag <= frame_error | (frame_error_flag & ~status_clear);
    end

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_byte
            localparam integer WORD = b / 4;
            localparam integer LANE = b % 4;

            always @(posedge clk) begin
                if (rst)
                    split_value[8*b +: 8] <= 8'd0;
                else if (split_write && write_word[1:0] == WORD[1:0] && write_strobe[LANE])
                    split_value[8*b +: 8] <= write_data[8*LANE +: 8];
            end

            if (b < 13) begin : g_offset
                always @(posedge clk) begin
                    if (rst)
                        offset_value[8*b +: 8] <= 8'd0;
                    else if (offset_write && write_word[1:0] == WORD[1:0] && write_strobe[LANE])
                        offset_value[8*b +: 8] <= write_data[8*LANE +: 8];
                end
            end

            if (b < 2) begin : g_lambda
                always @(posedge clk) begin
                    if (rst)
                        lambda_value[8*b +: 8] <= 8'd0;
                    else if (lambda_write && write_strobe[LANE])
                        lambda_value[8*b +: 8] <= write_data[8*LANE +: 8];
                end
            end
        end
    endgenerate

    // ACTIVE SET

    // A commit copies the whole staging set at one edge, so that no CU snapshots half an update
    always @(posedge clk) begin
        if (rst) begin
            active_lambda <= 16'd0;
            active_split <= 128'd0;
            active_offset <= 104'd0;
        end else if (commit) begin
            active_lambda <= lambda_value;
            active_split <= split_value;
            active_offset <= offset_value;
        end
    end

    // READ DATA

    reg [31:0] read_mux;

    always @(*) begin
        case (s_axi_araddr[11:2])
            WORD_ID:         read_mux = ID_VALUE;
            WORD_STATUS:     read_mux = {31'd0, frame_error_flag};
            WORD_LAMBDA:     read_mux = {16'd0, lambda_value};
            WORD_SPLIT:      read_mux = split_value[31:0];
            WORD_SPLIT + 1:  read_mux = split_value[63:32];
            WORD_SPLIT + 2:  read_mux = split_value[95:64];
            WORD_SPLIT + 3:  read_mux = split_value[127:96];
            WORD_OFFSET:     read_mux = offset_value[31:0];
            WORD_OFFSET + 1: read_mux = offset_value[63:32];
            WORD_OFFSET + 2: read_mux = offset_value[95:64];
            WORD_OFFSET + 3: read_mux = {24'd0, offset_value[103:96]};
            WORD_RECORDS:    read_mux = records;
            WORD_ERRORS:     read_mux = errors;
            default:         read_mux = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (read_take)
            read_data <= read_mux;
    end

    // OUTPUTS

    assign s_axi_awready = address_ready;
    assign s_axi_wready = data_ready;
    assign s_axi_bvalid = write_response;
    assign s_axi_bresp = 2'b00;
    assign s_axi_arready = read_ready;
    assign s_axi_rvalid = read_response;
    assign s_axi_rdata = read_data;
    assign s_axi_rresp = 2'b00;

    assign lambda = active_lambda;
    assign split_bits = active_split;
    assign offset_bits = active_offset;

endmodule
