// Shared sizes, field positions and helpers of the fabric link and switch layer.
package fls_pkg;

  // SIZING
  localparam int N_HOLD = 2;                 // holding entries per switch output (1 or 2); first synthesis

  // TOPOLOGY
  localparam int N_FABRIC = 4;               // fabric ports
  localparam int N_SW = 5;                   // switch inputs and outputs, local is index 4
  localparam int LOCAL = 4;
  localparam int N_VN = 4;
  localparam int VN_W = 2;
  localparam int OUT_W = 3;                  // switch output number
  localparam int NODE_W = 5;
  localparam int N_NODE = 32;

  // FLIT FORMATS
  localparam int FLIT_W = 288;               // fabric flit
  localparam int LINK_W = 320;               // link flit, fabric flit plus CRC
  localparam int PAYLOAD_W = 256;
  localparam int SEQ_W = 8;
  localparam int CRD_W = 5;                  // credit count field, modulo 32
  localparam int CRC_W = 32;

  localparam int F_VN = 256;                 // vn[1:0]
  localparam int F_DST = 258;                // dst[4:0]
  localparam int F_KIND = 263;               // 1 data, 0 control
  localparam int F_SEQ = 264;                // seq[7:0]
  localparam int F_ACK = 272;                // ack[7:0]
  localparam int F_NACK = 280;
  localparam int F_CRD_VN = 281;             // crd_vn[1:0]
  localparam int F_CRD_CNT = 283;            // crd_cnt[4:0]
  localparam int F_CRC = 288;                // crc[31:0] of a link flit
  localparam int OVERLAY_LO = 263;           // overlay is bits 287:263
  localparam int BODY_W = OVERLAY_LO;        // flit without its overlay, as the switch carries it

  localparam logic [CRC_W-1:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [CRC_W-1:0] CRC_INIT = 32'hFFFF_FFFF;

  // LINK STATE, carried in payload[1:0] of a control flit
  typedef enum logic [1:0] {
    LINK_DOWN  = 2'd0,
    LINK_INIT  = 2'd1,
    LINK_READY = 2'd2,
    LINK_UP    = 2'd3
  } link_state_e;

  // BUFFERS
  localparam int RXB_PER_VN = 16;            // receive buffer entries per VN
  localparam int RXB_DEPTH = 64;
  localparam int RPL_DEPTH = 128;            // replay buffer entries
  localparam int RPL_HOLD_AT = 120;          // unacknowledged flits at which hold is raised
  localparam int SRAM_W = 64;
  localparam int SRAM_SLICES = 5;            // 320 bits in 64-bit macros
  localparam int FABRIC_CREDITS = 16;        // loaded per VN when an output comes up
  localparam int LCL_IN_PER_VN = 2;          // local ingress entries per VN
  localparam int LCL_MIRROR_DEPTH = 2;
  localparam int INIT_QUIET = 64;            // cycles in INIT before partner state is believed
  localparam int LINK_QUIET = 8;             // cycles lcl_rdy stays low after the local link falls

  // HOLD LOOP, counted for ports 0 and 3 (see the specification)
  localparam int STALL_DELAY = 5 - N_HOLD;   // cycles of hold at the switch pins before an output stalls
  localparam int REPLAY_DELAY = 9 - N_HOLD;  // cycles from raising hold to the first replay read

  // SCAN
  localparam int SCAN_PORT = 3;              // chains in each port partition
  localparam int SCAN_SWITCH = 6;
  localparam int SCAN_TOP = 6;
  localparam int SCAN_ALL = N_FABRIC * SCAN_PORT + SCAN_SWITCH + SCAN_TOP;

  // REGISTER DEFAULTS
  localparam logic [15:0] RETRY_TIMEOUT_RESET = 16'd256;
  localparam logic [3:0] N_REINIT_RESET = 4'd4;

  // CRC-32 over a fabric flit, bit 287 first, no final inversion
  function automatic logic [CRC_W-1:0] crc32_flit(input logic [FLIT_W-1:0] flit);
    logic [CRC_W-1:0] crc;
    logic feedback;
    crc = CRC_INIT;
    for (int i = FLIT_W - 1; i >= 0; i--) begin
      feedback = crc[CRC_W-1] ^ flit[i];
      crc = {crc[CRC_W-2:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // RECEIVE BUFFER ADDRESSING
  localparam int RXB_ADDR_W = $clog2(RXB_DEPTH);
  localparam int RXB_IDX_W = $clog2(RXB_PER_VN);   // entry within a VN

  // REGISTER MAP, AHB-Lite byte offsets
  localparam int AHB_ADDR_W = 12;
  localparam int AHB_DATA_W = 32;
  localparam int AHB_WORD_LSB = 2;           // 32-bit words only
  localparam int COUNT_W = 16;               // event counters, saturating
  localparam int N_GLOBAL_REGS = 6;          // NODE_ID to LOCAL_DISCARD
  localparam int REG_NODE_ID = 'h000;
  localparam int REG_PORT_ENABLE = 'h004;
  localparam int REG_RETRY_TIMEOUT = 'h008;
  localparam int REG_N_REINIT = 'h00C;
  localparam int REG_ERR_INJECT = 'h010;
  localparam int REG_LOCAL_DISCARD = 'h014;
  localparam int REG_ROUTE = 'h080;          // 4 bytes a destination node
  localparam int REG_PORT = 'h100;           // PORT_STRIDE bytes a fabric port
  localparam int PORT_STRIDE = 'h020;
  localparam int N_PORT_REGS = 7;            // LINK_STATE, then six counters
  localparam int PREG_LINK_STATE = 0;        // word within a port's block
  localparam int PREG_CRC_ERR = 1;
  localparam int PREG_SEQ_ERR = 2;
  localparam int PREG_NACK = 3;
  localparam int PREG_TIMEOUT = 4;
  localparam int PREG_REPLAY = 5;
  localparam int PREG_DISCARD = 6;

  // SWITCH PIPELINE
  localparam int SW_OUTPUT_DELAY = 4;        // switch grant register to output stage, cycles
  localparam logic [N_SW-1:0] SW_LATE_GRANT = 5'b00110;  // inputs 1 and 2 have no repeater and are granted a cycle later

endpackage
