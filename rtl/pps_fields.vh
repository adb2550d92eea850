// Bit fields of the packed picture parameter set
localparam PPS_WIDTH            = 421;
localparam PPS_SLICE_HEIGHT     = 0;    // [10:0] lines
localparam PPS_PICTURE_HEIGHT   = 11;   // [21:11] lines
localparam PPS_INITIAL_QP       = 22;   // [25:22]
localparam PPS_INITIAL_FULLNESS = 26;   // [41:26] bits
localparam PPS_RC_MODEL_SIZE    = 42;   // [57:42] bits
localparam PPS_TGT_OFFSET_HI    = 58;   // [61:58]
localparam PPS_TGT_OFFSET_LO    = 62;   // [65:62]
localparam PPS_FLATNESS_ENABLE  = 66;
localparam PPS_FLATNESS_QP      = 67;   // [70:67]
localparam PPS_BLOCK_PRED       = 71;
localparam PPS_THRESH           = 72;   // thresh[i] at 72 + 16i, i = 0..13
localparam PPS_MIN_QP           = 296;  // min_qp[i] at 296 + 4i, i = 0..14
localparam PPS_MAX_QP           = 356;  // max_qp[i] at 356 + 4i, i = 0..14
localparam PPS_LAST_COLUMN      = 416;  // [420:416]
