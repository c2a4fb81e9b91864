package ame_pkg;

  // size parameter: 4 planned, 3 accepted
`ifdef AME_COLUMNS
  localparam int COLUMNS = `AME_COLUMNS;
`else
  localparam int COLUMNS = 4;
`endif
  localparam int SUBBLOCK_CYCLES = (COLUMNS == 4) ? 9 : 12;

  // added register stages of the 1.5 GHz grade
`ifdef AME_DEEP_PIPELINE
  localparam bit DEEP_PIPELINE = 1'b1;
`else
  localparam bit DEEP_PIPELINE = 1'b0;
`endif

  localparam int SAMPLE_BITS = 10;
  localparam int VECTOR_BITS = 18;
  localparam int SATD_BITS = 25;
  localparam int COST_BITS = 27;
  localparam int MVD_BITS = 8;
  localparam int LAMBDA_BITS = 16;
  localparam int TAG_BITS = 4;
  localparam int PASS_TAG_BITS = 4;
  localparam logic [7:0] VERSION = 8'h01;

  // candidate port
  localparam int CAND_KIND = 159;

  // cu header fields
  localparam int HDR_LOG2W_LSB = 0;
  localparam int HDR_LOG2H_LSB = 2;
  localparam int HDR_GROUPS_LSB = 4;
  localparam int HDR_ROWS_LSB = 7;
  localparam int HDR_CU_X_LSB = 14;
  localparam int HDR_CU_Y_LSB = 21;
  localparam int HDR_LAMBDA_LSB = 28;
  localparam int HDR_PRED_LSB = 44;
  localparam int HDR_TAG_LSB = 152;

  // candidate fields
  localparam int CAND_VECTOR_LSB = 0;
  localparam int CAND_SIX = 108;
  localparam int CAND_LAST = 109;
  localparam int CAND_ID_LSB = 110;

  // reference fill beat
  localparam int REF_FIRST = 120;
  localparam int REF_TAG_LSB = 121;

  // original fill beat
  localparam int ORG_FIRST = 15;
  localparam int ORG_TAG_LSB = 11;

  // result beat
  localparam int RES_ID_LSB = 0;
  localparam int RES_COST_LSB = 16;
  localparam int RES_BITS_LSB = 97;
  localparam int RES_BEST_LSB = 121;
  localparam int RES_CLAMPED = 123;
  localparam int RES_NEW_BEST = 124;
  localparam int RES_LAST = 125;
  localparam int RES_TAG_LSB = 126;

  // vector beat
  localparam int VEC_MVX_LSB = 0;
  localparam int VEC_MVY_LSB = 18;
  localparam int VEC_INDEX_LSB = 36;
  localparam int VEC_LAST = 44;
  localparam int VEC_TAG_LSB = 45;

  // scan chains: 16 on clk, 1 on ring_clk
  localparam int SCAN_CHAINS = 17;

  // h.266 6-tap affine luma filter, taps at offsets -2 to +3, as magnitudes;
  // taps 1 and 4 are never positive and enter the sums negated
  function automatic logic [6:0] filter_magnitude(input logic [3:0] phase, input int tap);
    logic [6:0] table_row [0:5];
    case (phase)
      4'd0: table_row = '{7'd0, 7'd0, 7'd64, 7'd0, 7'd0, 7'd0};
      4'd1: table_row = '{7'd1, 7'd3, 7'd63, 7'd4, 7'd2, 7'd1};
      4'd2: table_row = '{7'd1, 7'd5, 7'd62, 7'd8, 7'd3, 7'd1};
      4'd3: table_row = '{7'd2, 7'd8, 7'd60, 7'd13, 7'd4, 7'd1};
      4'd4: table_row = '{7'd3, 7'd10, 7'd58, 7'd17, 7'd5, 7'd1};
      4'd5: table_row = '{7'd3, 7'd11, 7'd52, 7'd26, 7'd8, 7'd2};
      4'd6: table_row = '{7'd2, 7'd9, 7'd47, 7'd31, 7'd10, 7'd3};
      4'd7: table_row = '{7'd3, 7'd11, 7'd45, 7'd34, 7'd10, 7'd3};
      4'd8: table_row = '{7'd3, 7'd11, 7'd40, 7'd40, 7'd11, 7'd3};
      4'd9: table_row = '{7'd3, 7'd10, 7'd34, 7'd45, 7'd11, 7'd3};
      4'd10: table_row = '{7'd3, 7'd10, 7'd31, 7'd47, 7'd9, 7'd2};
      4'd11: table_row = '{7'd2, 7'd8, 7'd26, 7'd52, 7'd11, 7'd3};
      4'd12: table_row = '{7'd1, 7'd5, 7'd17, 7'd58, 7'd10, 7'd3};
      4'd13: table_row = '{7'd1, 7'd4, 7'd13, 7'd60, 7'd8, 7'd2};
      4'd14: table_row = '{7'd1, 7'd3, 7'd8, 7'd62, 7'd5, 7'd1};
      default: table_row = '{7'd1, 7'd2, 7'd4, 7'd63, 7'd3, 7'd1};
    endcase
    return table_row[tap];
  endfunction

endpackage
