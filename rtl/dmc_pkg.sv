// Common sizes and bundles of sussex_dmc
package dmc_pkg;

  // Sizes
  localparam int NUM_BANKS = 8;
  localparam int NUM_RANKS = 2;
  localparam int WQ_DEPTH = 8;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int ROW_BITS = 14;
  localparam int LINE_BITS = 6;
  localparam int ID_BITS = 8;
  localparam int ADDR_BITS = 30;

  // DRAM timing and latency copy used by the core (core clock cycles)
  typedef struct packed {
    logic [3:0]  t_rcd;
    logic [3:0]  t_rp;
    logic [4:0]  t_ras;
    logic [4:0]  t_rc;
    logic [3:0]  t_wr;
    logic [3:0]  t_rtp;
    logic [3:0]  t_rrd;
    logic [3:0]  t_faw;
    logic [3:0]  t_wtr;
    logic [3:0]  t_rtw;
    logic [3:0]  t_rank;
    logic [5:0]  t_rfc;
    logic [11:0] t_refi;
    logic [3:0]  wr_lat;
    logic [3:0]  rd_lat;
    logic [3:0]  qos_threshold;
  } dmc_config_t;

  localparam dmc_config_t CONFIG_RESET = '{
    t_rcd: 4'd3,
    t_rp: 4'd3,
    t_ras: 5'd7,
    t_rc: 5'd9,
    t_wr: 4'd7,
    t_rtp: 4'd3,
    t_rrd: 4'd2,
    t_faw: 4'd6,
    t_wtr: 4'd6,
    t_rtw: 4'd4,
    t_rank: 4'd3,
    t_rfc: 6'd18,
    t_refi: 12'd1068,
    wr_lat: 4'd2,
    rd_lat: 4'd3,
    qos_threshold: 4'd8
  };

  // Software DRAM command
  typedef enum logic [2:0] {
    SW_NOP = 3'd0,
    SW_PRECHARGE_ALL = 3'd1,
    SW_REFRESH = 3'd2,
    SW_MODE_REGISTER = 3'd3,
    SW_CKE_HIGH = 3'd4,
    SW_CKE_LOW = 3'd5
  } dmc_sw_op_t;

  typedef struct packed {
    dmc_sw_op_t          op;
    logic                rank;
    logic                both_ranks;
    logic [ROW_BITS-1:0] address;
    logic [2:0]          bank;
  } dmc_sw_command_t;

  // Read slot allocation, from the AXI slave to the return path
  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [7:0]         len;
    logic               error;
    logic               critical;
  } dmc_read_alloc_t;

  // Read burst issued, from the scheduler to the return path (one per read CAS)
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 half;
    logic                 rank;
    logic [2:0]           bank;
    logic [ROW_BITS-1:0]  row;
    logic [LINE_BITS-1:0] line;
  } dmc_read_issue_t;

  // Queue sizes
  localparam int RQ_INDEX_BITS = 3;
  localparam int WQ_INDEX_BITS = 3;

  // One line request as held in a bank queue
  typedef struct packed {
    logic                 rank;
    logic [ROW_BITS-1:0]  row;
    logic [LINE_BITS-1:0] line;
    logic [SLOT_BITS-1:0] slot;
  } dmc_request_t;

  // Head of a read queue, registered a cycle ahead of the pick
  typedef struct packed {
    logic                     valid;
    logic [RQ_INDEX_BITS-1:0] index;
    dmc_request_t             request;
    logic                     critical;
    logic                     critical_behind;
    logic                     critical_hit;
    logic                     hit;
  } dmc_read_head_t;

  // Head of a write queue
  typedef struct packed {
    logic                     valid;
    logic [WQ_INDEX_BITS-1:0] index;
    dmc_request_t             request;
    logic                     holds_critical;
    logic                     holds_normal;
    logic                     hit;
  } dmc_write_head_t;

  // DRAM command from the scheduler to the DFI command unit
  typedef enum logic [3:0] {
    CMD_NONE = 4'd0,
    CMD_ACTIVATE = 4'd1,
    CMD_READ = 4'd2,
    CMD_WRITE = 4'd3,
    CMD_PRECHARGE = 4'd4,
    CMD_PRECHARGE_ALL = 4'd5,
    CMD_REFRESH = 4'd6,
    CMD_MODE_REGISTER = 4'd7,
    CMD_CKE_HIGH = 4'd8,
    CMD_CKE_LOW = 4'd9
  } dmc_command_op_t;

  typedef struct packed {
    dmc_command_op_t     op;
    logic [1:0]          ranks;
    logic [2:0]          bank;
    logic [ROW_BITS-1:0] address;
  } dmc_command_t;

  // Write burst issued, from the scheduler to the write data path
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 half;
  } dmc_write_issue_t;

endpackage
