// AHB-Lite slave with the descriptor and status registers
//
// The address phase is registered, and the data phase answers from those
// registers with no wait states. A doorbell pushes the four descriptor words
// into the crossing in its data phase, or is refused with a two-cycle ERROR
// when the core is in reset or the crossing is full. Any size other than a
// word also gets the ERROR response and changes nothing.
module cre_ahb (
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         ahb_sel,
    input  logic [11:0]  ahb_addr,
    input  logic [1:0]   ahb_trans,
    input  logic         ahb_write,
    input  logic [2:0]   ahb_size,
    input  logic [31:0]  ahb_wdata,
    input  logic         ahb_ready,
    output logic [31:0]  ahb_rdata,
    output logic         ahb_readyout,
    output logic         ahb_resp,
    input  logic         push_full,
    input  logic         core_ready,
    input  logic [15:0]  completed_count,
    output logic         push_valid,
    output logic [127:0] push_descriptor
);

    localparam logic [31:0] ID_VALUE = 32'h4352_4531;

    localparam logic [3:0] WORD_ID        = 4'h0;
    localparam logic [3:0] WORD_DESC0     = 4'h4;
    localparam logic [3:0] WORD_DESC1     = 4'h5;
    localparam logic [3:0] WORD_DESC2     = 4'h6;
    localparam logic [3:0] WORD_DESC3     = 4'h7;
    localparam logic [3:0] WORD_DOORBELL  = 4'h8;
    localparam logic [3:0] WORD_STATUS    = 4'h9;
    localparam logic [3:0] WORD_ISSUED    = 4'hA;
    localparam logic [3:0] WORD_COMPLETED = 4'hB;

    localparam logic [2:0] SIZE_WORD = 3'd2;

    // Address phase
    logic       address_read;
    logic [7:0] read_select;
    logic       data_valid;
    logic       data_write;
    logic       data_bad_size;
    logic       data_in_range;
    logic [3:0] data_word;
    logic       error_second;
    logic       error_first;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            data_valid <= 1'b0;
            error_second <= 1'b0;
        end else if (error_first) begin
            data_valid <= 1'b0;
            error_second <= 1'b1;
        end else if (ahb_ready) begin
            data_valid <= ahb_sel & ahb_trans[1];
            error_second <= 1'b0;
        end
    end

    assign address_read = ahb_sel & ahb_trans[1] & ~ahb_write & (ahb_size == SIZE_WORD) & (ahb_addr[11:6] == 6'd0);

    // Read data select, decoded in the address phase
    always_ff @(posedge hclk) begin
        if (!hresetn || error_first) begin
            read_select <= 8'd0;
        end else if (ahb_ready) begin
            read_select[0] <= address_read & (ahb_addr[5:2] == WORD_ID);
            read_select[1] <= address_read & (ahb_addr[5:2] == WORD_DESC0);
            read_select[2] <= address_read & (ahb_addr[5:2] == WORD_DESC1);
            read_select[3] <= address_read & (ahb_addr[5:2] == WORD_DESC2);
            read_select[4] <= address_read & (ahb_addr[5:2] == WORD_DESC3);
            read_select[5] <= address_read & (ahb_addr[5:2] == WORD_STATUS);
            read_select[6] <= address_read & (ahb_addr[5:2] == WORD_ISSUED);
            read_select[7] <= address_read & (ahb_addr[5:2] == WORD_COMPLETED);
        end
    end

    always_ff @(posedge hclk) begin
        if (ahb_ready && !error_first) begin
            data_write <= ahb_write;
            data_bad_size <= ahb_size != SIZE_WORD;
            data_in_range <= ahb_addr[11:6] == 6'd0;
            data_word <= ahb_addr[5:2];
        end
    end

    // Data phase decode
    logic word_access;
    logic register_write;
    logic doorbell_write;
    logic accepted;
    logic refused;

    assign word_access    = data_valid & ~data_bad_size;
    assign register_write = word_access & data_write & data_in_range;
    assign doorbell_write = register_write & (data_word == WORD_DOORBELL);
    assign accepted       = core_ready & ~push_full;
    assign refused        = doorbell_write & ~accepted;

    // Responses
    assign error_first  = (data_valid & data_bad_size) | refused;
    assign ahb_readyout = ~error_first;
    assign ahb_resp     = error_first | error_second;

    // Descriptor words
    logic [31:0] descriptor [4];

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            for (int index = 0; index < 4; index++) begin
                descriptor[index] <= 32'd0;
            end
        end else if (register_write && data_word[3:2] == 2'b01) begin
            descriptor[data_word[1:0]] <= ahb_wdata;
        end
    end

    assign push_valid      = doorbell_write & accepted;
    assign push_descriptor = {descriptor[3], descriptor[2], descriptor[1], descriptor[0]};

    // Status and doorbell count
    logic        refused_flag;
    logic [15:0] issued_count;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            refused_flag <= 1'b0;
        end else if (refused) begin
            refused_flag <= 1'b1;
        end else if (register_write && data_word == WORD_STATUS && ahb_wdata[2]) begin
            refused_flag <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn || !core_ready) begin
            issued_count <= 16'd0;
        end else if (push_valid) begin
            issued_count <= issued_count + 16'd1;
        end
    end

    // Read data
    assign ahb_rdata = ({32{read_select[0]}} & ID_VALUE)
                     | ({32{read_select[1]}} & descriptor[0])
                     | ({32{read_select[2]}} & descriptor[1])
                     | ({32{read_select[3]}} & descriptor[2])
                     | ({32{read_select[4]}} & descriptor[3])
                     | ({32{read_select[5]}} & {29'd0, refused_flag, push_full, core_ready})
                     | ({32{read_select[6]}} & {16'd0, issued_count})
                     | ({32{read_select[7]}} & {16'd0, completed_count});

endmodule
