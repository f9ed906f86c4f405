// Shared geometry, formats and register map of the HOG engine.
package hog_pkg;

  // PYRAMID GEOMETRY
  // Cell grid of scale s (0, 1/3, 2/3 of an octave step) at octave o
  localparam int RING_ROWS = 12;
  localparam int ROW_WORDS = 80;
  localparam int WIN_W = 6;
  localparam int WIN_H = 12;
  localparam int BLK_X = 5;
  localparam int BLK_Y = 11;
  localparam int BLK_FEATURES = 32;
  localparam int WIN_FEATURES = 1760;
  localparam int STEP_FRAC = 12;
  localparam int STEP_1 = 5161;          // 2^(1/3) in Q12
  localparam int STEP_2 = 6502;          // 2^(2/3) in Q12

  function automatic int scale_width(input int octave, input int scale);
    case (octave * 3 + scale)
      0: return 80;
      1: return 63;
      2: return 50;
      3: return 40;
      4: return 31;
      5: return 25;
      6: return 20;
      7: return 15;
      default: return 12;
    endcase
  endfunction

  function automatic int scale_height(input int octave, input int scale);
    case (octave * 3 + scale)
      0: return 60;
      1: return 47;
      2: return 37;
      3: return 30;
      4: return 23;
      5: return 18;
      6: return 15;
      7: return 11;
      default: return 9;
    endcase
  endfunction

  // rows that scale s of octave o keeps in its ring (none below a window height)
  function automatic int stored_rows(input int octave, input int scale);
    int height;
    height = scale_height(octave, scale);
    return (height >= WIN_H) ? height : 0;
  endfunction

  // Operand register file slots. Six columns need a second spare slot, because two lanes cannot
  // refill five blocks of a new block row between the old row's last step and the new row's first.
  function automatic int rf_slots(input int columns);
    return (columns >= 6) ? columns + 2 : columns + 1;
  endfunction

  // DETECTION RECORD
  localparam int REC_SCORE_LSB = 0;      // 28-bit signed score
  localparam int REC_TEMPLATE = 28;
  localparam int REC_SCALE_LSB = 32;     // 2 bits
  localparam int REC_OCTAVE_LSB = 34;    // 2 bits
  localparam int REC_X_LSB = 36;         // 7 bits, window's left cell
  localparam int REC_Y_LSB = 43;         // 6 bits, window's top cell row
  localparam int REC_FRAME_LSB = 56;     // 8 bits

  // REGISTER MAP (byte addresses on ahb_haddr)
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_STATUS = 13'h008;
  localparam logic [12:0] ADDR_FRAME = 13'h00C;
  localparam logic [12:0] ADDR_GAIN1 = 13'h010;
  localparam logic [12:0] ADDR_GAIN2 = 13'h014;
  localparam logic [12:0] ADDR_BIAS0 = 13'h020;
  localparam logic [12:0] ADDR_BIAS1 = 13'h024;
  localparam logic [12:0] ADDR_THRESH0 = 13'h028;
  localparam logic [12:0] ADDR_THRESH1 = 13'h02C;
  localparam logic [12:0] ADDR_WEIGHTS = 13'h1000;   // 0x1000 to 0x1FFF
  localparam logic [31:0] ID_VALUE = 32'h484F_4701;

  // STATUS bits
  localparam int ST_BUSY = 0;
  localparam int ST_ROW_LONG = 8;
  localparam int ST_ROW_SHORT = 9;
  localparam int ST_OCTAVE_SHORT = 10;
  localparam int ST_ROWS_EXTRA = 11;
  localparam int ST_OCTAVE_BAD = 12;

endpackage
