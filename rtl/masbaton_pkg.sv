// Masbaton-SEQ shared definitions

package masbaton_pkg;

  // Sizes
  localparam int MAX_TILES       = 4;
  localparam int PHYS            = 8;
  localparam int SLOTS           = 64;
  localparam int TARGETS         = 7;
  localparam int INITIATOR_BITS  = 3;

  // Tile data address map, decoded on bits 15:12
  localparam logic [3:0] REGION_SCRATCH = 4'h0;
  localparam logic [3:0] REGION_LOCAL   = 4'h1;
  localparam logic [3:0] REGION_RX0     = 4'h2;
  localparam logic [3:0] REGION_RX1     = 4'h3;
  localparam logic [3:0] REGION_TX0     = 4'h4;
  localparam logic [3:0] REGION_TX1     = 4'h5;
  localparam logic [3:0] REGION_TAG     = 4'h6;
  localparam logic [3:0] REGION_STORE   = 4'h8;

  // Crossbar targets
  localparam int TARGET_RX0  = 0;
  localparam int TARGET_RX1  = 1;
  localparam int TARGET_TX0  = 2;
  localparam int TARGET_TX1  = 3;
  localparam int TARGET_TAG  = 4;
  localparam int TARGET_CTX0 = 5;
  localparam int TARGET_CTX1 = 6;

  // Initiator numbers: tiles 0 to 3, then the DMA
  localparam logic [INITIATOR_BITS-1:0] INITIATOR_DMA = 3'd4;

  // Tile local register offsets
  localparam logic [7:0] LOCAL_EVENT_STATUS     = 8'h00;
  localparam logic [7:0] LOCAL_EVENT_ENABLE     = 8'h04;
  localparam logic [7:0] LOCAL_EVENT_WAIT       = 8'h08;
  localparam logic [7:0] LOCAL_CYCLE_COUNT      = 8'h0C;
  localparam logic [7:0] LOCAL_TILE_ID          = 8'h10;
  localparam logic [7:0] LOCAL_RX_PENDING       = 8'h14;
  localparam logic [7:0] LOCAL_FLUSH_PENDING    = 8'h18;
  localparam logic [7:0] LOCAL_CMD_WORD0_LO     = 8'h20;
  localparam logic [7:0] LOCAL_CMD_WORD0_HI     = 8'h24;
  localparam logic [7:0] LOCAL_CMD_WORD1_LO     = 8'h28;
  localparam logic [7:0] LOCAL_CMD_WORD1_HI     = 8'h2C;
  localparam logic [7:0] LOCAL_CMD_POP          = 8'h30;
  localparam logic [7:0] LOCAL_CMD_COUNT        = 8'h34;
  localparam logic [7:0] LOCAL_CPL_LO           = 8'h40;
  localparam logic [7:0] LOCAL_CPL_HI           = 8'h44;
  localparam logic [7:0] LOCAL_CPL_COUNT        = 8'h48;
  localparam logic [7:0] LOCAL_SWAP_REQ         = 8'h50;
  localparam logic [7:0] LOCAL_SWAP_STATUS      = 8'h54;
  localparam logic [7:0] LOCAL_SWAP_SYNC        = 8'h58;
  localparam logic [7:0] LOCAL_SWAP_WAIT_CYCLES = 8'h5C;

  // Event bits
  localparam int EVENT_CMD       = 0;
  localparam int EVENT_RX        = 1;
  localparam int EVENT_SWAP_DONE = 2;
  localparam int EVENT_TAG_DONE  = 3;
  localparam int EVENT_DOORBELL  = 4;
  localparam int EVENT_FLUSH     = 5;
  localparam int EVENTS          = 5;

  // Tile halt causes
  localparam logic [3:0] CAUSE_NONE       = 4'd0;
  localparam logic [3:0] CAUSE_BREAK      = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL    = 4'd2;
  localparam logic [3:0] CAUSE_MISALIGNED = 4'd3;
  localparam logic [3:0] CAUSE_BUS_ERROR  = 4'd4;

  // Tag operations and outcomes
  localparam logic [1:0] TAG_OP_NONE   = 2'd0;
  localparam logic [1:0] TAG_OP_INSERT = 2'd1;
  localparam logic [1:0] TAG_OP_PROBE  = 2'd2;
  localparam logic [1:0] TAG_OP_DELETE = 2'd3;

  localparam logic [1:0] TAG_OK        = 2'd0;
  localparam logic [1:0] TAG_MISS      = 2'd1;
  localparam logic [1:0] TAG_DUPLICATE = 2'd2;
  localparam logic [1:0] TAG_FULL      = 2'd3;

  // AHB register addresses
  localparam logic [11:0] TILE_REG_CTRL       = 12'hC00;
  localparam logic [11:0] TILE_REG_STATUS     = 12'hC04;
  localparam logic [11:0] TILE_REG_PC         = 12'hC08;
  localparam logic [11:0] TILE_REG_DOORBELL   = 12'hC0C;
  localparam logic [11:0] TILE_REG_EVENTS     = 12'hC10;
  localparam logic [11:0] TILE_REG_SWAP_WAIT  = 12'hC14;
  localparam logic [11:0] TILE_REG_SWAP_STATE = 12'hC18;
  localparam logic [11:0] TILE_REG_CYCLES     = 12'hC1C;

  localparam logic [15:0] GLOBAL_ID           = 16'h8000;
  localparam logic [15:0] GLOBAL_PHY_MAP      = 16'h8004;
  localparam logic [15:0] GLOBAL_SWAP_COUNT   = 16'h8008;
  localparam logic [15:0] GLOBAL_DMA_STATUS   = 16'h800C;
  localparam logic [15:0] GLOBAL_HOST_STATUS  = 16'h8010;
  localparam logic [15:0] GLOBAL_FRAME_STATUS = 16'h8014;
  localparam logic [15:0] GLOBAL_TAG_STATUS   = 16'h8018;
  localparam logic [15:0] GLOBAL_AHB_STATUS   = 16'hFFFC;

  localparam logic [31:0] ID_VALUE = 32'h4D53_0000;

  // Initiator request into a crossbar input buffer
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] write_data;
    logic [3:0]  byte_enable;
  } tile_request_t;

  // DMA request into its bank port
  typedef struct packed {
    logic        write;
    logic [7:0]  row;
    logic [63:0] write_data;
    logic [7:0]  byte_enable;
  } dma_request_t;

  // Request register in front of a target
  typedef struct packed {
    logic                      valid;
    logic [INITIATOR_BITS-1:0] initiator;
    logic                      write;
    logic [11:0]               address;
    logic [63:0]               write_data;
    logic [7:0]                byte_enable;
  } target_request_t;

  // Response register of a target
  typedef struct packed {
    logic                      valid;
    logic [INITIATOR_BITS-1:0] initiator;
    logic [63:0]               read_data;
  } target_response_t;

  // Swap request from a tile to the DMA
  typedef struct packed {
    logic       area;
    logic       out_valid;
    logic [5:0] out_slot;
    logic       in_valid;
    logic [5:0] in_slot;
  } swap_request_t;

  // Scratch port B, driven by the DMA
  typedef struct packed {
    logic        select;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
  } scratch_port_t;

  // AHB access carried to a tile
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [11:0] address;
    logic [31:0] write_data;
  } tile_access_t;

  // Tile answer to an AHB access
  typedef struct packed {
    logic        done;
    logic        error;
    logic [31:0] read_data;
  } tile_answer_t;

endpackage
