package nbis_pkg;

  // sizing
  localparam int NUM_CANCELLERS = 3;

  // sample formats
  localparam int ADC_WIDTH = 12;
  localparam int RESIDUAL_WIDTH = 16;
  localparam int DECISION_WIDTH = 56;

  // symbol and frame
  localparam int SYMBOL_SAMPLES = 3072;
  localparam int FRAME_SAMPLES = 512;
  localparam int FFT_BINS = 256;

  // jammer list
  localparam int JAMMER_SLOTS = 8;

  // scan chains per level
  localparam int DETECT_CHAINS = 3;
  localparam int EXCISE_CHAINS = 8;
  localparam int TOP_CHAINS = 16;

  // decision word fields
  localparam int DEC_LAST = 55;
  localparam int DEC_TONE_HI = 54;
  localparam int DEC_TONE_LO = 44;
  localparam int DEC_SOFT_I_HI = 43;
  localparam int DEC_SOFT_I_LO = 28;
  localparam int DEC_SOFT_Q_HI = 27;
  localparam int DEC_SOFT_Q_LO = 12;
  localparam int DEC_HARD_I_HI = 11;
  localparam int DEC_HARD_I_LO = 6;
  localparam int DEC_HARD_Q_HI = 5;
  localparam int DEC_HARD_Q_LO = 0;

  // register map, word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_IMPULSE_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_IMPULSE_GUARD = 8'h04;
  localparam logic [7:0] REG_OUTPUT_DELAY = 8'h05;
  localparam logic [7:0] REG_SAMPLE_COUNT = 8'h06;
  localparam logic [7:0] REG_REFINE_CYCLES = 8'h07;
  localparam logic [7:0] REG_REFINE_CYCLES_MAX = 8'h08;

  localparam logic [7:0] REG_DET_CONTROL = 8'h40;
  localparam logic [7:0] REG_FRAME_STRIDE = 8'h41;
  localparam logic [7:0] REG_BAND_START = 8'h42;
  localparam logic [7:0] REG_BAND_END = 8'h43;
  localparam logic [7:0] REG_AVERAGE_SHIFT = 8'h44;
  localparam logic [7:0] REG_FFT_CYCLES = 8'h45;
  localparam logic [7:0] REG_FFT_CYCLES_MAX = 8'h46;
  localparam logic [7:0] REG_JAMMER_COUNT = 8'h47;
  localparam logic [7:0] REG_JAMMER_BASE = 8'h48;
  localparam logic [7:0] REG_TABLE_INDEX = 8'h50;
  localparam logic [7:0] REG_WINDOW_DATA = 8'h51;
  localparam logic [7:0] REG_SPECTRUM_DATA = 8'h52;
  localparam logic [7:0] REG_FRAME_EXPONENT = 8'h53;

  localparam logic [7:0] REG_EXC_CONTROL = 8'h80;
  localparam logic [7:0] REG_CANCELLER_MASK = 8'h81;
  localparam logic [7:0] REG_MU_SHIFT = 8'h82;
  localparam logic [7:0] REG_FREQ_SHIFT = 8'h83;
  localparam logic [7:0] REG_SYMBOL_PERIOD = 8'h84;
  localparam logic [7:0] REG_WINDOW_START = 8'h85;
  localparam logic [7:0] REG_REFINE_RADIUS = 8'h86;
  localparam logic [7:0] REG_DECISION_DELAY = 8'h87;
  localparam logic [7:0] REG_REFINE_SHIFT = 8'h88;
  localparam logic [7:0] REG_KERNEL_INDEX = 8'h8B;
  localparam logic [7:0] REG_KERNEL_DATA = 8'h8C;
  localparam logic [7:0] REG_CANCELLER_BASE = 8'h90;

  localparam logic [31:0] DESIGN_ID = 32'h4E42_4953;

endpackage
