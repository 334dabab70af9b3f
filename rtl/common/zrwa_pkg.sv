// Command, response and descriptor formats
package zrwa_pkg;

  // Command opcodes
  localparam logic [3:0] OP_LOOKUP = 4'h1;
  localparam logic [3:0] OP_UPDATE = 4'h2;
  localparam logic [3:0] OP_FLUSH = 4'h3;

  // Response kinds
  localparam logic [3:0] KIND_UNKNOWN = 4'h0;
  localparam logic [3:0] KIND_LOOKUP = 4'h1;
  localparam logic [3:0] KIND_UPDATE = 4'h2;
  localparam logic [3:0] KIND_FLUSH = 4'h3;
  localparam logic [3:0] KIND_FLUSH_DONE = 4'h4;

  // Response status
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_BUSY = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;

  // Bank request operations
  localparam logic [1:0] REQ_LOOKUP = 2'd0;
  localparam logic [1:0] REQ_UPDATE = 2'd1;
  localparam logic [1:0] REQ_FLUSH = 2'd2;

  // Command fields
  localparam int CMD_OPCODE_MSB = 127;
  localparam int CMD_OPCODE_LSB = 124;
  localparam int CMD_TAG_MSB = 123;
  localparam int CMD_TAG_LSB = 108;
  localparam int CMD_ZONE_MSB = 14;
  localparam int CMD_ZONE_LSB = 6;
  localparam int CMD_SECTOR_MSB = 5;
  localparam int CMD_SECTOR_LSB = 0;
  localparam int CMD_WTAG_MSB = 17;
  localparam int CMD_WTAG_LSB = 16;
  localparam int LANE_VALID_BIT = 15;

  // Response fields
  localparam int RSP_KIND_MSB = 95;
  localparam int RSP_KIND_LSB = 92;
  localparam int RSP_STATUS_MSB = 91;
  localparam int RSP_STATUS_LSB = 90;
  localparam int RSP_TAG_MSB = 89;
  localparam int RSP_TAG_LSB = 74;
  localparam int RSP_MASK_MSB = 67;
  localparam int RSP_MASK_LSB = 64;

  // Table entry fields
  localparam int ENTRY_VALID_BIT = 15;
  localparam int ENTRY_WTAG_MSB = 14;
  localparam int ENTRY_WTAG_LSB = 13;
  localparam int ENTRY_SLOT_MSB = 12;
  localparam int ENTRY_SLOT_LSB = 0;

  // Copy descriptor fields
  localparam int CPY_ZONE_MSB = 127;
  localparam int CPY_ZONE_LSB = 119;
  localparam int CPY_FIRST_MSB = 118;
  localparam int CPY_FIRST_LSB = 113;
  localparam int CPY_COUNT_MSB = 112;
  localparam int CPY_COUNT_LSB = 109;
  localparam int CPY_LAST_BIT = 108;
  localparam int CPY_SLOTS_MSB = 103;

  // Sizes
  localparam int SLOT_BITS = 13;
  localparam int ZONE_BITS = 9;
  localparam int ZONE_INDEX_BITS = 7;
  localparam int SECTOR_BITS = 6;
  localparam int ENTRY_BITS = 16;
  localparam int FLUSH_ENTRIES = 8;
  localparam int BANKS = 4;

endpackage
