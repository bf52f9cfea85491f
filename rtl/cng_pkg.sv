package cng_pkg;

  localparam int QUEUES = 128;
  localparam int BREAKOUT_PORTS = 8;
  localparam int PROFILE_INDEX_BITS = 5;
  localparam int PARTITIONS = 8;
  localparam int CHAINS = 4;
  localparam int CREDITS = 8;

  // dequeue descriptor
  typedef struct packed {
    logic [24:0] handle;
    logic [1:0]  ecn;
    logic [31:0] enq_time;
    logic [15:0] depth;
    logic [13:0] length;
    logic [15:0] flow_hash;
    logic [6:0]  queue;
  } descriptor_t;

  // forwarded telemetry
  typedef struct packed {
    logic [15:0] peak_depth;
    logic [7:0]  level;
    logic [7:0]  utilization;
    logic [15:0] sojourn;
    logic [15:0] depth;
  } telemetry_t;

  // feedback descriptor
  typedef struct packed {
    logic [9:0]  sequence_number;
    logic [31:0] timestamp;
    logic [15:0] depth;
    logic [7:0]  utilization;
    logic [7:0]  level;
    logic [7:0]  bucket;
    logic [6:0]  queue;
    logic [2:0]  port;
    logic [3:0]  kind;
  } feedback_t;

  localparam logic [3:0] FEEDBACK_NOTIFY = 4'h1;

  // marking profile
  typedef struct packed {
    logic [15:0] pace_interval;
    logic [7:0]  max_level;
    logic [1:0]  fold_weight;
    logic [3:0]  utilization_shift;
    logic [3:0]  sojourn_shift;
    logic [3:0]  depth_shift;
    logic [15:0] utilization_target;
    logic [15:0] sojourn_threshold;
    logic [15:0] depth_threshold;
  } profile_t;

  localparam profile_t PROFILE_RESET = '{
    pace_interval: 16'h0000,
    max_level: 8'h00,
    fold_weight: 2'd2,
    utilization_shift: 4'h0,
    sojourn_shift: 4'h0,
    depth_shift: 4'h0,
    utilization_target: 16'hFFFF,
    sojourn_threshold: 16'hFFFF,
    depth_threshold: 16'hFFFF
  };

  // register ring packet
  typedef struct packed {
    logic [1:0]  status;
    logic        response;
    logic        write;
    logic [3:0]  hops;
    logic [3:0]  station;
    logic [11:0] address;
    logic [31:0] data;
  } ring_packet_t;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_IN_RESET = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  // qstate row
  typedef struct packed {
    logic [15:0] average;
    logic [19:0] tag;
    logic [27:0] count;
  } qstate_row_t;

  // peak row
  typedef struct packed {
    logic [15:0] closed_sojourn;
    logic [15:0] closed_depth;
    logic [15:0] open_sojourn;
    logic [15:0] open_depth;
  } peak_row_t;

  // notify half row
  typedef struct packed {
    logic        armed;
    logic [30:0] time_ns;
  } bucket_state_t;

  localparam logic [31:0] SEED_RESET = 32'h1D872B41;
  localparam logic [31:0] LFSR_TAPS = 32'h80200003;
  localparam logic [3:0] WINDOW_RESET = 4'd10;
  localparam logic [15:0] RECIP_RESET = 16'd5243;
  localparam logic [31:0] INC_FRAC_RESET = 32'hF0F0F0F1;

endpackage
