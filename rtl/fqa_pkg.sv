package fqa_pkg;

  // sizing
  localparam int WAYS = 4;
  localparam int LANES = 8;
  localparam int PAIRS = 4;
  localparam int QUEUES = 64;
  localparam int SETS = 128;
  localparam int PAIR_CHAINS = 8;
  localparam int TOP_CHAINS = 10;
  localparam int CHAINS = PAIRS * PAIR_CHAINS + TOP_CHAINS;

  // descriptor fields
  localparam int DESC_W = 64;
  localparam int HANDLE_LSB = 0;
  localparam int HANDLE_W = 20;
  localparam int LENGTH_LSB = 20;
  localparam int LENGTH_W = 14;
  localparam int QUEUE_LSB = 34;
  localparam int QUEUE_W = 6;
  localparam int HASH_LSB = 40;
  localparam int HASH_W = 24;

  // decision fields
  localparam int DEC_W = 46;
  localparam int BUCKET_LSB = 40;
  localparam int BUCKET_W = 4;
  localparam int KIND_LSB = 44;
  localparam int KIND_W = 2;
  localparam logic [1:0] KIND_ADMIT = 2'd0;
  localparam logic [1:0] KIND_DEFER = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  // flow table word
  localparam int SET_W = 7;
  localparam int TAG_W = 23;
  localparam int ROUND_W = 16;
  localparam int BYTES_W = 16;
  localparam int ENTRY_VALID = 0;
  localparam int ENTRY_TAG_LSB = 1;
  localparam int ENTRY_FINISH_LSB = 24;
  localparam int ENTRY_BYTES_LSB = 40;

  // queue state word
  localparam int QSTATE_ROUND_LSB = 0;
  localparam int QSTATE_QUANTUM_LSB = 16;
  localparam logic [15:0] DEFAULT_QUANTUM = 16'd16384;
  localparam int HORIZON = 16;

  // broadcast kinds
  localparam logic BCAST_ROUND = 1'b0;
  localparam logic BCAST_QUANTUM = 1'b1;

  // scrub epoch in round advances
  localparam int EPOCH_W = 13;

  // counter word
  localparam int ADMIT_COUNT_W = 21;
  localparam int DEFER_COUNT_W = 21;
  localparam int DROP_COUNT_W = 22;

endpackage
