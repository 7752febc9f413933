// Sizes shared by the top and its partitions.
package dedup_pkg;

  // SIZING
  localparam int SHA_ENGINES = 2;          // per lane; 2 to 4 allowed
  localparam int LANES = 4;
  localparam int CONTEXTS = 64;

  // SCAN CHAINS
  localparam int CHUNKER_CHAINS = 8;
  localparam int LANE_CHAINS = 32;
  localparam int TOP_CLK_CHAINS = 20;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int SCAN_CHAINS = CHUNKER_CHAINS + LANES * LANE_CHAINS + TOP_CLK_CHAINS + TOP_CFG_CHAINS;

  // DESCRIPTOR FIELDS
  localparam int DESC_BITS = 320;
  localparam int DESC_BEAT_BITS = 80;
  localparam int DESC_LEN_LSB = 256;
  localparam int DESC_OFFSET_LSB = 271;
  localparam int DESC_CTX_LSB = 311;
  localparam int DESC_CLOSE_BIT = 317;

  // CONTEXT RECORD, WORD 3
  localparam int REC_LEN_LSB = 0;
  localparam int REC_START_LSB = 15;

endpackage
