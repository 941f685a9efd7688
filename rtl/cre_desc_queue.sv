// Descriptor queue: 128 entries in two single-port SRAMs and a head register
//
// Descriptors are kept as a ring in u_desc_low (bits 63:0) and u_desc_high
// (bits 127:64), and the head is prefetched into out_descriptor. A push takes
// the SRAM port ahead of a read, and a push into an empty queue goes straight
// to the head. The SRAM keeps its read data until the next read, so that
// output serves as a second prefetch stage behind the head.
module cre_desc_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [127:0] in_descriptor,
    output logic         in_ready,
    output logic         out_valid,
    output logic [127:0] out_descriptor,
    input  logic         out_pop
);

    logic [7:0]   count;
    logic [6:0]   write_pointer;
    logic [6:0]   read_pointer;
    logic         held_valid;
    logic [127:0] read_data;

    // Port use
    logic push;
    logic bypass;
    logic write;
    logic read;

    assign in_ready = ~count[7];
    assign push     = in_valid & in_ready;
    assign bypass   = push & (count == 8'd0) & ~held_valid & ~out_valid;
    assign write    = push & ~bypass;

    // A read is only started when its data is sure to have room, and the
    // decision uses no out_pop, to keep that late input off the SRAM pins.
    assign read = ~write & (count != 8'd0) & (~held_valid | ~out_valid);

    cre_sram_1p u_desc_low (
        .clk         (clk),
        .enable      (write | read),
        .write_enable(write),
        .address     (write ? write_pointer : read_pointer),
        .write_data  (in_descriptor[63:0]),
        .read_data   (read_data[63:0])
    );

    cre_sram_1p u_desc_high (
        .clk         (clk),
        .enable      (write | read),
        .write_enable(write),
        .address     (write ? write_pointer : read_pointer),
        .write_data  (in_descriptor[127:64]),
        .read_data   (read_data[127:64])
    );

    // Ring state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 8'd0;
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
        end else begin
            count <= count + {7'd0, write} - {7'd0, read};
            if (write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 7'd1;
            end
        end
    end

    // Head register
    logic head_free;
    logic load_held;

    assign head_free = ~out_valid | out_pop;
    assign load_held = head_free & held_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            out_valid <= load_held | bypass | (out_valid & ~out_pop);
            held_valid <= read | (held_valid & ~load_held);
        end
    end

    always_ff @(posedge clk) begin
        if (load_held) begin
            out_descriptor <= read_data;
        end else if (bypass) begin
            out_descriptor <= in_descriptor;
        end
    end

endmodule
