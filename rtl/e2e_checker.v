// E2E checker: holds up to two frames (slot 0 is the older), reads their
// configuration and state at the first beat and drives the verdict five
// cycles after the last beat. The counter and tick differences are taken two
// cycles before the verdict and compared one cycle before it. Every state or
// configuration write to a stream also goes into the copy of a later frame of
// that stream, which then ignores its own SRAM read, since that read may have
// gone out before the write.
module e2e_checker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         warn_n,

  input  wire         ip_valid,
  input  wire         ip_first,
  input  wire [7:0]   ip_user,

  input  wire         st_valid,
  input  wire         st_first,
  input  wire         st_enabled,
  input  wire         adm_valid,
  input  wire         adm_ok,

  input  wire         fp_done,
  input  wire         fp_trunc,
  input  wire         fp_len_err,
  input  wire         fp_runt,
  input  wire [10:0]  fp_length,
  input  wire [15:0]  fp_counter,
  input  wire [31:0]  fp_data_id,
  input  wire [31:0]  fp_rx_crc,
  input  wire         fp_crc_valid,
  input  wire [31:0]  fp_crc,

  input  wire         cu_applied,
  input  wire         cu_clear,
  input  wire [63:0]  cu_clear_mask,
  input  wire         cu_hit,
  input  wire [63:0]  cu_word,
  input  wire         cw_valid,
  input  wire [5:0]   cw_stream,
  input  wire [63:0]  cw_data,
  output wire         cw_ready,
  output wire [5:0]   ec_key,

  output reg          conf_men,
  output reg          conf_wen,
  output reg          conf_ren,
  output reg  [5:0]   conf_addr,
  output reg  [63:0]  conf_din,
  input  wire [63:0]  conf_dout,

  output reg          state_men,
  output reg          state_wen,
  output reg          state_ren,
  output reg  [5:0]   state_addr,
  output reg  [63:0]  state_din,
  input  wire [63:0]  state_dout,

  output reg          vd_valid,
  output reg  [5:0]   vd_stream,
  output reg  [3:0]   vd_code,

  output reg          fin_valid,
  output reg  [3:0]   fin_code,
  output reg  [10:0]  fin_length,
  output reg  [15:0]  fin_counter,
  output reg  [31:0]  fin_crc
);

  localparam [3:0] PASS = 4'h0;
  localparam [3:0] CRC_ERROR = 4'h1;
  localparam [3:0] LENGTH_ERROR = 4'h2;
  localparam [3:0] TRUNCATED = 4'h3;
  localparam [3:0] DATA_ID_ERROR = 4'h4;
  localparam [3:0] COUNTER_REPEAT = 4'h5;
  localparam [3:0] COUNTER_JUMP = 4'h6;
  localparam [3:0] TIMEOUT = 4'h7;
  localparam [3:0] UNCONFIGURED = 4'h8;
  localparam [3:0] NO_ROOM = 4'h9;
  localparam [3:0] CONFIG_APPLIED = 4'hA;
  localparam [3:0] CONFIG_REJECTED = 4'hB;

  // The tick register runs three cycles ahead, so at the fp_done cycle it
  // holds the tick of the verdict cycle.
  localparam [9:0] TICK_LEAD = 10'd1020;

  // Frame slot fields. The state copy is {tick, counter} as kept in the SRAM.
  localparam F_VALID = 0;
  localparam F_CONFIG = 1;
  localparam F_STREAM = 2;
  localparam F_HEAD = 8;
  localparam F_ENABLED = 9;
  localparam F_ADM_SEEN = 10;
  localparam F_ADMITTED = 11;
  localparam F_DONE = 12;
  localparam F_TRUNC = 13;
  localparam F_LEN_ERR = 14;
  localparam F_RUNT = 15;
  localparam F_LENGTH = 16;
  localparam F_COUNTER = 27;
  localparam F_DATA_ID = 43;
  localparam F_RX_CRC = 75;
  localparam F_CRC_SEEN = 107;
  localparam F_CRC = 108;
  localparam F_CONF = 140;
  localparam F_CONF_FWD = 204;
  localparam F_STATE = 205;
  localparam F_STATE_FWD = 253;
  localparam WIDTH = 254;

  reg [WIDTH-1:0] older_q;
  reg [WIDTH-1:0] newer_q;
  reg [63:0]      state_valid_q;
  reg [9:0]       prescale_q;
  reg [31:0]      tick_q;
  reg             check_q;
  reg             decide_q;
  reg  [15:0]     delta_q;
  reg  [15:0]     elapsed_low_q;
  reg             borrow_q;
  reg             high_same_q;
  reg             high_next_q;
  reg  [63:0]     conf_word_q;
  reg             pre_crc_bad_q;
  reg             pre_length_bad_q;
  reg  [3:0]      pre_length_code_q;
  reg  [3:0]      pre_tail_code_q;
  reg             pre_tail_write_q;
  reg [31:0]      tick_verdict_q;
  reg             conf_wait1_q;
  reg             conf_wait2_q;
  reg             state_wait1_q;
  reg             state_wait2_q;
  reg             state_pend_q;
  reg [5:0]       state_pend_addr_q;
  reg             fault_q;

  // events
  wire open_frame = ip_valid & ip_first;
  wire open_data = open_frame & ~ip_user[7];
  wire cw_take = cw_valid & cw_ready;
  wire state_write = state_men & state_wen;
  wire head_in = st_valid & st_first;

  // Each event goes to the older slot still waiting for it, except the SRAM
  // reads, which are issued at the first beat and always return to the
  // newest frame.
  wire newest_older = ~newer_q[F_VALID];
  wire head_older = older_q[F_VALID] & ~older_q[F_HEAD];
  wire adm_older = older_q[F_VALID] & ~older_q[F_ADM_SEEN];
  wire done_older = older_q[F_VALID] & ~older_q[F_DONE];
  wire crc_older = older_q[F_VALID] & ~older_q[F_CRC_SEEN];

  reg [2*WIDTH-1:0] updated;
  reg [WIDTH-1:0]   slot;
  reg               at_head;
  reg               at_adm;
  reg               at_done;
  reg               at_crc;
  reg               at_read;
  reg               same_data;
  integer           index;

  always @(*) begin
    for (index = 0; index < 2; index = index + 1) begin
      slot = (index == 0) ? older_q : newer_q;
      at_head = (index == 0) ? head_older : ~head_older;
      at_adm = (index == 0) ? adm_older : ~adm_older;
      at_done = (index == 0) ? done_older : ~done_older;
      at_crc = (index == 0) ? crc_older : ~crc_older;
      at_read = (index == 0) ? newest_older : ~newest_older;
      same_data = slot[F_VALID] & ~slot[F_CONFIG];

      // configuration copy
      if (cw_take && same_data && slot[F_STREAM +: 6] == cw_stream) begin
        slot[F_CONF +: 64] = cw_data;
        slot[F_CONF_FWD] = 1'b1;
      end else if (conf_wait2_q && at_read && !slot[F_CONF_FWD]) begin
        slot[F_CONF +: 64] = conf_dout;
      end

      // state copy
      if (state_write && same_data && slot[F_STREAM +: 6] == state_addr) begin
        slot[F_STATE +: 48] = state_din[47:0];
        slot[F_STATE_FWD] = 1'b1;
      end else if (state_wait2_q && at_read && !slot[F_STATE_FWD]) begin
        slot[F_STATE +: 48] = state_dout[47:0];
      end

      if (head_in && at_head) begin
        slot[F_HEAD] = 1'b1;
        slot[F_ENABLED] = st_enabled;
      end
      if (adm_valid && at_adm) begin
        slot[F_ADM_SEEN] = 1'b1;
        slot[F_ADMITTED] = adm_ok;
      end
      if (fp_done && at_done) begin
        slot[F_DONE] = 1'b1;
        slot[F_TRUNC] = fp_trunc;
        slot[F_LEN_ERR] = fp_len_err;
        slot[F_RUNT] = fp_runt;
        slot[F_LENGTH +: 11] = fp_length;
        slot[F_COUNTER +: 16] = fp_counter;
        slot[F_DATA_ID +: 32] = fp_data_id;
        slot[F_RX_CRC +: 32] = fp_rx_crc;
      end
      if (fp_crc_valid && at_crc) begin
        slot[F_CRC_SEEN] = 1'b1;
        slot[F_CRC +: 32] = fp_crc;
      end
      updated[WIDTH * index +: WIDTH] = slot;
    end
  end

  // new slot
  reg [WIDTH-1:0] fresh;
  always @(*) begin
    fresh = {WIDTH{1'b0}};
    fresh[F_VALID] = 1'b1;
    fresh[F_CONFIG] = ip_user[7];
    fresh[F_STREAM +: 6] = ip_user[5:0];
    fresh[F_HEAD] = ip_user[7];
    fresh[F_ADM_SEEN] = ip_user[7];
  end

  // Differences at fp_done, two cycles before the verdict. The state read of
  // a short frame can return in this very cycle. The lookup in the
  // configuration unit was keyed a cycle earlier and covers every record not
  // yet copied into the slot.
  wire [47:0] state_now = (state_wait2_q & newest_older & ~older_q[F_STATE_FWD]) ? state_dout[47:0] :
                          older_q[F_STATE +: 48];
  wire [15:0] delta = fp_counter - state_now[15:0];
  wire [16:0] elapsed_low = {1'b0, tick_q[15:0]} - {1'b0, state_now[31:16]};
  wire [15:0] last_high = state_now[47:32];
  wire [15:0] last_high_next = last_high + 16'd1;
  wire [63:0] conf_word = cu_hit ? cu_word : older_q[F_CONF +: 64];

  // comparisons, one cycle before the verdict
  wire        state_known = state_valid_q[older_q[F_STREAM +: 6]];
  wire [15:0] max_delta = conf_word_q[47:32];
  wire [15:0] timeout = conf_word_q[63:48];
  wire        id_bad = older_q[F_DATA_ID +: 32] != conf_word_q[31:0];
  wire        repeat_seen = state_known & (delta_q == 16'd0);
  wire        jump_seen = state_known & (delta_q > max_delta);
  // the tick difference is split in halves, so no carry runs over 32 bits
  wire        high_zero = borrow_q ? high_next_q : high_same_q;
  wire        timeout_seen = state_known & (timeout != 16'd0) & (~high_zero | (elapsed_low_q > timeout));

  // Verdict. Everything but the CRC of a frame that ends with a leftover beat
  // and the admission of a runt is known a cycle early, so the code is mostly
  // chosen then.
  wire        crc_now = fp_crc_valid & crc_older;
  wire [31:0] crc_value = crc_now ? fp_crc : older_q[F_CRC +: 32];
  wire        crc_bad_early = ~(older_q[F_CRC_SEEN] | crc_now) | (crc_value != older_q[F_RX_CRC +: 32]);
  wire        crc_bad = crc_now ? (fp_crc != older_q[F_RX_CRC +: 32]) : pre_crc_bad_q;
  wire        adm_now = adm_valid & adm_older;
  wire        admitted = adm_now ? adm_ok : older_q[F_ADMITTED];
  wire        length_bad = older_q[F_TRUNC] | older_q[F_LEN_ERR];
  wire [3:0]  length_code = older_q[F_TRUNC] ? TRUNCATED : LENGTH_ERROR;

  reg [3:0] tail_code;
  always @(*) begin
    if (id_bad) begin
      tail_code = DATA_ID_ERROR;
    end else if (repeat_seen) begin
      tail_code = COUNTER_REPEAT;
    end else if (jump_seen) begin
      tail_code = COUNTER_JUMP;
    end else if (timeout_seen) begin
      tail_code = TIMEOUT;
    end else begin
      tail_code = PASS;
    end
  end

  reg [3:0] code;
  always @(*) begin
    if (older_q[F_CONFIG]) begin
      code = cu_applied ? CONFIG_APPLIED : CONFIG_REJECTED;
    end else if (!older_q[F_ENABLED]) begin
      code = UNCONFIGURED;
    end else if (!admitted) begin
      code = NO_ROOM;
    end else if (pre_length_bad_q) begin
      code = pre_length_code_q;
    end else if (crc_bad) begin
      code = CRC_ERROR;
    end else begin
      code = pre_tail_code_q;
    end
  end

  wire stored = ~older_q[F_CONFIG] & older_q[F_ENABLED] & admitted;
  wire state_update = decide_q & stored & ~pre_length_bad_q & ~crc_bad & pre_tail_write_q;
  wire write_now = state_update & warn_n;

  // slot order after this cycle
  wire keep_older = older_q[F_VALID] & ~decide_q;
  wire keep_newer = newer_q[F_VALID];
  wire [WIDTH-1:0] older_updated = updated[0 +: WIDTH];
  wire [WIDTH-1:0] newer_updated = updated[WIDTH +: WIDTH];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= {WIDTH{1'b0}};
      newer_q <= {WIDTH{1'b0}};
    end else begin
      if (keep_older) begin
        older_q <= older_updated;
      end else if (keep_newer) begin
        older_q <= newer_updated;
      end else if (open_frame) begin
        older_q <= fresh;
      end else begin
        older_q <= {WIDTH{1'b0}};
      end
      if (keep_older & keep_newer) begin
        newer_q <= newer_updated;
      end else if ((keep_older | keep_newer) & open_frame) begin
        newer_q <= fresh;
      end else begin
        newer_q <= {WIDTH{1'b0}};
      end
    end
  end

  // Sticky fault for the unit bench: a third frame, a verdict without its
  // frame, or a parser result with no frame waiting for it.
  wire fault_now = (keep_older & keep_newer & open_frame) |
                   (decide_q & ~(older_q[F_VALID] & older_q[F_DONE])) |
                   (fp_done & ~done_older & ~(newer_q[F_VALID] & ~newer_q[F_DONE])) |
                   (fp_crc_valid & ~crc_older & ~(newer_q[F_VALID] & ~newer_q[F_CRC_SEEN]));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q <= 1'b0;
    end else if (fault_now) begin
      fault_q <= 1'b1;
    end
  end

  // tick counter, in halves for the same reason
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= 10'd0;
      tick_q <= 32'd0;
    end else begin
      prescale_q <= prescale_q + 10'd1;
      if (prescale_q == TICK_LEAD) begin
        tick_q[15:0] <= tick_q[15:0] + 16'd1;
        if (tick_q[15:0] == 16'hFFFF) begin
          tick_q[31:16] <= tick_q[31:16] + 16'd1;
        end
      end
    end
  end

  // precheck and verdict
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      decide_q <= 1'b0;
      delta_q <= 16'd0;
      elapsed_low_q <= 16'd0;
      borrow_q <= 1'b0;
      high_same_q <= 1'b0;
      high_next_q <= 1'b0;
      conf_word_q <= 64'd0;
      pre_crc_bad_q <= 1'b0;
      pre_length_bad_q <= 1'b0;
      pre_length_code_q <= 4'd0;
      pre_tail_code_q <= 4'd0;
      pre_tail_write_q <= 1'b0;
      tick_verdict_q <= 32'd0;
      state_valid_q <= 64'd0;
      vd_valid <= 1'b0;
      vd_stream <= 6'd0;
      vd_code <= 4'd0;
      fin_valid <= 1'b0;
      fin_code <= 4'd0;
      fin_length <= 11'd0;
      fin_counter <= 16'd0;
      fin_crc <= 32'd0;
    end else begin
      check_q <= fp_done;
      decide_q <= check_q;
      if (fp_done) begin
        delta_q <= delta;
        elapsed_low_q <= elapsed_low[15:0];
        borrow_q <= elapsed_low[16];
        high_same_q <= tick_q[31:16] == last_high;
        high_next_q <= tick_q[31:16] == last_high_next;
        conf_word_q <= conf_word;
        tick_verdict_q <= tick_q;
      end
      if (check_q) begin
        pre_crc_bad_q <= crc_bad_early;
        pre_length_bad_q <= length_bad;
        pre_length_code_q <= length_code;
        pre_tail_code_q <= tail_code;
        pre_tail_write_q <= ~id_bad & ~repeat_seen;
      end

      state_valid_q <= (state_valid_q & ~(cu_clear_mask & {64{cu_clear}})) |
                       ({63'd0, state_update} << older_q[F_STREAM +: 6]);

      vd_valid <= decide_q;
      fin_valid <= decide_q & stored;
      if (decide_q) begin
        vd_stream <= older_q[F_STREAM +: 6];
        vd_code <= code;
        fin_code <= code;
        fin_length <= older_q[F_LENGTH +: 11];
        fin_counter <= older_q[F_RUNT] ? 16'd0 : older_q[F_COUNTER +: 16];
        fin_crc <= older_q[F_RUNT] ? 32'd0 : older_q[F_RX_CRC +: 32];
      end
    end
  end

  // Configuration SRAM: the read at a data frame's first beat goes first, a
  // record write waits for a free cycle.
  assign cw_ready = ~open_data & warn_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_men <= 1'b0;
      conf_wen <= 1'b0;
      conf_ren <= 1'b0;
      conf_addr <= 6'd0;
      conf_din <= 64'd0;
      conf_wait1_q <= 1'b0;
      conf_wait2_q <= 1'b0;
    end else begin
      conf_men <= open_data | cw_take;
      conf_wen <= cw_take;
      conf_ren <= open_data;
      if (open_data) begin
        conf_addr <= ip_user[5:0];
      end else if (cw_take) begin
        conf_addr <= cw_stream;
      end
      if (cw_take) begin
        conf_din <= cw_data;
      end
      conf_wait1_q <= conf_men & conf_ren;
      conf_wait2_q <= conf_wait1_q;
    end
  end

  // State SRAM: the write at a verdict goes first, a read in the same cycle
  // follows one cycle later.
  wire       read_want = open_data | state_pend_q;
  wire [5:0] read_addr = state_pend_q ? state_pend_addr_q : ip_user[5:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      state_addr <= 6'd0;
      state_din <= 64'd0;
      state_pend_q <= 1'b0;
      state_pend_addr_q <= 6'd0;
      state_wait1_q <= 1'b0;
      state_wait2_q <= 1'b0;
    end else begin
      state_men <= write_now | read_want;
      state_wen <= write_now;
      state_ren <= read_want & ~write_now;
      if (write_now) begin
        state_addr <= older_q[F_STREAM +: 6];
        state_din <= {16'd0, tick_verdict_q, older_q[F_COUNTER +: 16]};
      end else if (read_want) begin
        state_addr <= read_addr;
      end
      state_pend_q <= read_want & write_now;
      if (open_data) begin
        state_pend_addr_q <= ip_user[5:0];
      end
      state_wait1_q <= state_men & state_ren;
      state_wait2_q <= state_wait1_q;
    end
  end

  assign ec_key = older_q[F_STREAM +: 6];

endmodule
