// Sizes shared by the top and the port partition
package tm_pkg;

  // Port FIFO depth in cells, the sizing parameter (4 to 7)
  localparam int FIFO_DEPTH = 7;
  localparam int FIFO_BEATS = 2 * FIFO_DEPTH;

  localparam int NUM_PORTS = 4;
  localparam int NUM_QUEUES = 256;
  localparam int NUM_BANKS = 16;
  localparam int NUM_DESTS = 16;
  localparam int CELL_ADDR_W = 14;
  localparam int ROW_W = 10;
  localparam int BEAT_W = 256;
  localparam int CELL_W = 512;
  localparam int TAG_W = 16;
  localparam int CREDIT_W = 12;
  localparam int SESSION_W = 4;

  // Admission threshold: cells of the longest packet
  localparam int ADMIT_CELLS = 150;

  // Scan chains
  localparam int PORT_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 16;

  // Tag fields, shared by mc_rd_tag and link_tag
  localparam int TAG_BYTES_LSB = 0;
  localparam int TAG_EOP = 6;
  localparam int TAG_SOP = 7;
  localparam int TAG_CLASS_LSB = 8;
  localparam int TAG_DEST_LSB = 10;
  localparam int TAG_PORT_LSB = 14;

endpackage
