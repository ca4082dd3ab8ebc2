// Shared sizes, stream types and plan layout of the downlink image
package das_pkg;

  // grid
  localparam int CYCLES_PER_FRAME = 32;
  localparam int CYCLES_PER_BLOCK = 16;
  localparam int N_BANDS = 2;
  localparam int N_PORTS = 4;
  localparam int N_CHANNELS = 32;
  localparam int N_SUBBANDS = 8;            // per band
  localparam int N_CONTEXTS = N_BANDS * N_SUBBANDS;
  localparam int N_SLOTS = 16;              // per port and frame
  localparam int K_MAX = 16;

  localparam int ADC_BITS = 14;
  localparam int DATA_BITS = 18;
  localparam int VALUE_BITS = 16;     // channel, conditioned and transform values
  localparam int OUT_BITS = 15;

  // pipeline schedule, in core cycles and frames (mirrored in model/include/das_model.h)
  localparam int T_C_MAX = 45;     // channel stream of block m starts by cycle 16m + T_C_MAX
  localparam int T_V = 160;        // every V_m delivered before cycle 16m + T_V
  localparam int T_V_EARLIEST = 63;  // and none before cycle 16m + T_V_EARLIEST
  localparam int L_LINK = 7;       // output frame f is sent in link frame f + L_LINK
  localparam int N_FILL = 32;      // frames after alignment with every slot muted

  typedef logic signed [ADC_BITS-1:0] adc_sample_t;

  typedef struct packed {
    logic signed [DATA_BITS-1:0] re;
    logic signed [DATA_BITS-1:0] im;
  } cplx18_t;

  typedef struct packed {
    logic signed [VALUE_BITS-1:0] re;
    logic signed [VALUE_BITS-1:0] im;
  } cplx16_t;

  // frame timer, shared by every unit
  typedef struct packed {
    logic [31:0] frame;   // F
    logic [4:0]  cycle;   // t
  } grid_t;

  // band plan: one context per sub-band
  typedef struct packed {
    logic       enable;
    logic [4:0] first;    // c0
    logic [4:0] width;    // k, 1..16
  } subband_cfg_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] context_id;  // 8 * band + sub-band
    logic       fresh;    // container muted after the switch
  } slot_cfg_t;

  typedef struct packed {
    logic [1:0] version;
    subband_cfg_t [N_CONTEXTS-1:0] subband;
    slot_cfg_t [N_PORTS-1:0][N_SLOTS-1:0] slot;
  } plan_t;

  // channel stream, one per band
  typedef struct packed {
    logic       valid;
    logic [3:0] block;    // m mod 16
    logic [1:0][4:0] channel;
    cplx16_t [1:0] data;
  } chan_stream_t;

  // transform stream, one per band; lane l carries r + m = l mod 2
  typedef struct packed {
    logic [1:0] valid;
    logic [1:0][3:0] context_id;
    logic [1:0][3:0] index;   // r
    logic [1:0][3:0] block;   // m mod 16
    cplx16_t [1:0] data;
  } xform_stream_t;

  // slot stream, one per port
  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic [29:0] data;    // I[14:0], Q[14:0]
  } slot_stream_t;

  // register bus, core clock
  // A request is valid for one cycle. The unit that owns the address answers a read with its
  // reply exactly REG_READ_LATENCY cycles after the request is valid at its port, and its reply
  // is zero in every other cycle, so the host can OR the replies of all units.
  localparam int REG_READ_LATENCY = 2;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_request_t;

  typedef logic [31:0] reg_reply_t;

  // plan switch, from the allocator to every unit that uses the plan
  // A unit moves plan into use when it starts work on link frame frame, and only while armed.
  typedef struct packed {
    logic       armed;
    logic [31:0] frame;   // switch frame F, the first frame of a superframe
    plan_t      plan;     // pending plan, with the new-container marks
  } plan_switch_t;

endpackage
