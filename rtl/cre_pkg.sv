// Sizes and encodings shared by the core control units
package cre_pkg;

    localparam int SLOTS        = 32;
    localparam int TAGS         = 128;
    localparam int TAG_WIDTH    = 7;
    localparam int ADDR_WIDTH   = 58;
    localparam int RTN_CREDITS  = 8;

    // Descriptor op field
    localparam logic [1:0] DESC_COPY         = 2'd0;
    localparam logic [1:0] DESC_REDUCE       = 2'd1;
    localparam logic [1:0] DESC_SET_BASE     = 2'd2;
    localparam logic [1:0] DESC_PEER_RESTART = 2'd3;

    // Slice drain op
    localparam logic [1:0] DRAIN_PASS_A = 2'd0;
    localparam logic [1:0] DRAIN_PASS_B = 2'd1;
    localparam logic [1:0] DRAIN_SUM    = 2'd2;

    // Slice format, reserved fmt 3 adds as FP32
    localparam logic [1:0] FMT_FP32 = 2'd0;

endpackage
