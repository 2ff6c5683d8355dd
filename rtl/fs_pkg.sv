package fs_pkg;

  // geometry
  localparam int CHANNELS = 8;
  localparam int DIES = 8;
  localparam int ENTRIES_PER_DIE = 4;
  localparam int WAY_BITS = $clog2(ENTRIES_PER_DIE);
  localparam int CHANNEL_ENTRIES = DIES * ENTRIES_PER_DIE;
  localparam int ID_BITS = 9;
  localparam int IDS = 512;

  // staging
  localparam int SLOTS = 8;
  localparam int BEATS = 128;
  localparam int BEAT_BITS = 256;

  // settings
  localparam int TIME_BITS = 16;
  localparam logic [TIME_BITS-1:0] READ_TIME_DEFAULT = 16'd512;
  localparam logic [TIME_BITS-1:0] QUIET_TIME_DEFAULT = 16'd64;

  // age guard: req_ready falls at this distance from the oldest live entry
  localparam int STAMP_BITS = 8;
  localparam int AGE_GUARD = 124;

  // command encoding
  localparam logic [1:0] OP_ARRAY_READ = 2'b01;
  localparam logic [1:0] OP_DATA_OUT = 2'b10;

  // counter events, in register order
  localparam int COUNT_REQUEST = 0;
  localparam int COUNT_PROMOTE = 1;
  localparam int COUNT_ARRAY_READ = 2;
  localparam int COUNT_DATA_OUT = 3;
  localparam int COUNT_FILL_BEAT = 4;
  localparam int COUNT_FRAGMENT_DROP = 5;
  localparam int COUNT_ERROR_ID_BUSY = 6;
  localparam int COUNT_ERROR_WAY = 7;
  localparam int COUNT_ERROR_PROMOTE = 8;
  localparam int COUNTERS = 9;

endpackage
