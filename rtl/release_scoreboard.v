// Admission and release of stored frames.
// An admitted frame holds an entry until it is granted to the egress reader.
// An entry is eligible once its descriptor is written, its stream has ring
// credit and no older frame of its stream is left, which a per-entry count of
// older frames tracks. The age matrix picks the oldest eligible entry in the
// cycle after eligibility is registered, and the grant's counter updates follow
// one cycle later, so grants are at least two cycles apart.
module release_scoreboard #(
  parameter SCOREBOARD_ENTRIES = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        st_valid,
  input  wire        st_first,
  input  wire        st_last,
  input  wire [5:0]  st_stream,
  input  wire        st_enabled,
  input  wire [7:0]  st_quota,

  output reg         adm_valid,
  output reg         adm_ok,
  output reg  [5:0]  adm_entry,

  input  wire        cred_valid,
  input  wire [5:0]  cred_stream,
  input  wire [7:0]  cred_count,

  input  wire        frm_last_valid,
  input  wire [5:0]  frm_last_entry,
  input  wire [5:0]  frm_last_stream,
  input  wire [6:0]  frm_last_page,
  input  wire [2:0]  frm_last_pages,

  input  wire        frm_ready_valid,
  input  wire [5:0]  frm_ready_entry,

  input  wire        page_free_valid,

  input  wire        rel_ready,
  output reg         rel_valid,
  output reg  [5:0]  rel_stream,
  output reg  [6:0]  rel_page
);

  function integer clog2;
    input integer value;
    integer width;
    begin
      width = 0;
      while ((1 << width) < value) begin
        width = width + 1;
      end
      clog2 = width;
    end
  endfunction

  localparam N = SCOREBOARD_ENTRIES;
  localparam LEVELS = clog2(N);
  localparam STREAMS = 64;
  localparam UNCOVERED_PAGES_MAX = 58;
  localparam RESERVE = 6;
  localparam [7:0] MAX_BEATS = 8'd192;
  localparam [6:0] ENTRIES_7 = N[6:0];

  genvar i;
  genvar j;
  genvar s;
  integer k;
  integer m;

  // Entry state
  wire [N-1:0] entry_valid;
  wire [N-1:0] entry_ready;
  wire [N-1:0] entry_credit;
  wire [N-1:0] entry_uncovered;
  wire [6*N-1:0] entry_ahead;
  wire [6*N-1:0] entry_stream;
  wire [7*N-1:0] entry_page;
  wire [3*N-1:0] entry_pages;

  // Per-stream counters
  wire [8*STREAMS-1:0] credit_all;
  wire [6*STREAMS-1:0] frames_all;
  wire [8*STREAMS-1:0] pages_all;

  // Pool and uncovered share
  reg  [7:0] avail_pages;
  reg  [5:0] uncovered_frames;
  reg  [7:0] uncovered_pages;

  // Grant pipeline
  reg  [N-1:0] eligible_q;
  reg          grant_valid;
  reg  [N-1:0] grant_onehot;
  reg  [5:0]   grant_stream;
  reg  [2:0]   grant_pages;
  reg          grant_uncovered;

  // Event decode
  wire       admit_try = st_valid & st_first;
  wire       admit;
  wire       credit_event = cred_valid & (cred_count != 8'd0);

  wire [N-1:0] last_onehot;
  wire [N-1:0] ready_onehot;

  generate
    for (i = 0; i < N; i = i + 1) begin : decode
      assign last_onehot[i] = frm_last_valid & (frm_last_entry == i);
      assign ready_onehot[i] = frm_ready_valid & (frm_ready_entry == i);
    end
  endgenerate

  // Page return at the last stored beat, counted here from the stored beats
  // as the buffer manager counts them, so that the next frame's admission
  // sees it. Stored beats come one a cycle, so a return never meets the
  // admission of another frame on the page-count port. The return is worked
  // out a beat ahead to keep it off the admission path, and a one-beat frame
  // reserves and returns in the same cycle, one page net.
  reg        frame_admitted_q;
  reg  [5:0] frame_stream_q;
  reg        frame_uncovered_q;
  reg  [7:0] frame_beats_q;
  reg  [2:0] frame_return_q;

  wire       return_later = st_valid & st_last & ~st_first & frame_admitted_q;
  wire [2:0] last_return = frame_return_q;
  wire       last_uncovered = frame_uncovered_q;
  wire [7:0] admit_pages = st_last ? 8'd1 : 8'd6;

  // Lookups for the arriving frame, or for the page return
  wire [5:0] port_stream = admit_try ? st_stream : frame_stream_q;
  wire [7:0] credit_st = credit_all[8*st_stream +: 8];
  wire [7:0] pages_port = pages_all[8*port_stream +: 8];
  wire [7:0] pages_st = pages_port;

  // Lookups for the credit return and the grant
  wire [7:0] credit_cr = credit_all[8*cred_stream +: 8];
  wire [7:0] credit_gr = credit_all[8*grant_stream +: 8];
  wire [7:0] pages_gr = pages_all[8*grant_stream +: 8];

  // Same-cycle hits between events
  wire st_is_cr = credit_event & (cred_stream == st_stream);
  wire st_is_gr = grant_valid & (grant_stream == st_stream);
  wire port_is_gr = grant_valid & (grant_stream == port_stream);
  wire cr_is_gr = grant_valid & (grant_stream == cred_stream);

  // Frame count arithmetic. The grant's decrement shares the port of the
  // admission and waits one cycle when a first beat takes it.
  reg        held_grant_valid;
  reg  [5:0] held_grant_stream;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_grant_valid <= 1'b0;
      held_grant_stream <= 6'd0;
    end else begin
      held_grant_valid <= grant_valid & admit_try & ~(admit & st_is_gr);
      held_grant_stream <= grant_stream;
    end
  end

  wire       frames_down = ~admit_try & (grant_valid | held_grant_valid);
  wire [5:0] frames_port = admit_try ? st_stream : (held_grant_valid ? held_grant_stream : grant_stream);
  wire [5:0] frames_read = frames_all[6*frames_port +: 6];
  wire [5:0] frames_st = frames_read;
  wire [5:0] frames_st_ahead = frames_st - {5'd0, st_is_gr};
  wire [5:0] frames_next = admit_try ? frames_st_ahead + 6'd1 : frames_read - 6'd1;

  // Admission takes the lowest free entry, found with a Kogge-Stone prefix OR
  wire [N*(LEVELS+1)-1:0] free_prefix;
  wire [N-1:0] free_below;
  wire [N-1:0] free_onehot;
  reg  [5:0]   free_index;

  assign free_prefix[N-1:0] = ~entry_valid;

  generate
    for (j = 0; j < LEVELS; j = j + 1) begin : prefix_level
      for (i = 0; i < N; i = i + 1) begin : prefix_bit
        if (i >= (1 << j)) begin : merge
          assign free_prefix[N*(j+1) + i] = free_prefix[N*j + i] | free_prefix[N*j + i - (1 << j)];
        end else begin : pass
          assign free_prefix[N*(j+1) + i] = free_prefix[N*j + i];
        end
      end
    end
  endgenerate

  assign free_below = {free_prefix[N*LEVELS +: N-1], 1'b0};
  assign free_onehot = ~entry_valid & ~free_below;
  wire free_found = free_prefix[N*LEVELS + N-1];

  always @(*) begin
    free_index = 6'd0;
    for (k = 0; k < N; k = k + 1) begin
      free_index = free_index | ({6{free_onehot[k]}} & k[5:0]);
    end
  end

  wire covered = {2'b00, frames_st} < credit_st;
  wire share_ok = ({uncovered_frames, 1'b0} < ENTRIES_7) && (uncovered_pages <= UNCOVERED_PAGES_MAX);
  wire pool_ok = avail_pages >= RESERVE;
  wire quota_ok = pages_st < st_quota;
  wire admit_ok = st_enabled & free_found & pool_ok & quota_ok & (covered | share_ok);
  assign admit = admit_try & admit_ok;

  // stored beats and page return of the frame
  wire [7:0] beats_before = st_first ? 8'd0 : frame_beats_q;
  wire [7:0] beats_now = (beats_before < MAX_BEATS) ? beats_before + 8'd1 : beats_before;
  wire [7:0] beats_next = (beats_now < MAX_BEATS) ? beats_now + 8'd1 : beats_now;
  wire [2:0] pages_next = beats_next[7:5] + {2'd0, beats_next[4:0] != 5'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_admitted_q <= 1'b0;
      frame_stream_q <= 6'd0;
      frame_uncovered_q <= 1'b0;
      frame_beats_q <= 8'd0;
      frame_return_q <= 3'd0;
    end else if (st_valid) begin
      frame_beats_q <= beats_now;
      frame_return_q <= 3'd6 - pages_next;
      if (st_first) begin
        frame_admitted_q <= admit;
        frame_stream_q <= st_stream;
        frame_uncovered_q <= ~covered;
      end
    end
  end

  wire [N-1:0] alloc_onehot = admit ? free_onehot : {N{1'b0}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_valid <= 1'b0;
      adm_ok <= 1'b0;
      adm_entry <= 6'd0;
    end else begin
      adm_valid <= admit_try;
      adm_ok <= admit;
      adm_entry <= free_index;
    end
  end

  // Credit arithmetic
  wire [8:0] credit_sum = {1'b0, credit_cr} + {1'b0, cred_count} - {8'd0, cr_is_gr};
  wire [7:0] credit_cr_next = credit_sum[8] ? 8'hff : credit_sum[7:0];
  wire [7:0] credit_gr_next = credit_gr - 8'd1;
  wire       credit_gr_left = |credit_gr[7:1];
  wire       credit_st_left = st_is_cr | (st_is_gr ? credit_gr_left : (credit_st != 8'd0));

  // Page count arithmetic
  wire [7:0] pages_port_delta = admit_try ? admit_pages : -{5'd0, last_return};
  wire [7:0] pages_port_next = pages_port + pages_port_delta
                               - (port_is_gr ? {5'd0, grant_pages} : 8'd0);
  wire [7:0] pages_gr_next = pages_gr - {5'd0, grant_pages};

  // Per-stream counters
  generate
    for (s = 0; s < STREAMS; s = s + 1) begin : stream
      wire hit_cr = credit_event & (cred_stream == s);
      wire hit_gr = grant_valid & (grant_stream == s);
      wire hit_port = (admit | return_later) & (port_stream == s);
      wire credit_clk;
      wire frames_clk;
      wire pages_clk;
      reg  [7:0] credit_q;
      reg  [5:0] frames_q;
      reg  [7:0] pages_q;

      clock_gate u_credit_gate (
        .clk(clk),
        .enable(hit_cr | hit_gr),
        .scan_en(scan_en),
        .gclk(credit_clk)
      );

      always @(posedge credit_clk or negedge rst_n) begin
        if (!rst_n) begin
          credit_q <= 8'd0;
        end else begin
          credit_q <= hit_cr ? credit_cr_next : credit_gr_next;
        end
      end

      clock_gate u_frames_gate (
        .clk(clk),
        .enable((admit | frames_down) & (frames_port == s)),
        .scan_en(scan_en),
        .gclk(frames_clk)
      );

      always @(posedge frames_clk or negedge rst_n) begin
        if (!rst_n) begin
          frames_q <= 6'd0;
        end else begin
          frames_q <= frames_next;
        end
      end

      clock_gate u_pages_gate (
        .clk(clk),
        .enable(hit_port | hit_gr),
        .scan_en(scan_en),
        .gclk(pages_clk)
      );

      always @(posedge pages_clk or negedge rst_n) begin
        if (!rst_n) begin
          pages_q <= 8'd0;
        end else if (hit_port) begin
          pages_q <= pages_port_next;
        end else begin
          pages_q <= pages_gr_next;
        end
      end

      assign credit_all[8*s +: 8] = credit_q;
      assign frames_all[6*s +: 6] = frames_q;
      assign pages_all[8*s +: 8] = pages_q;
    end
  endgenerate

  // Page pool and uncovered share
  wire       uncovered_release = grant_valid & grant_uncovered;
  wire [7:0] avail_base = avail_pages + (return_later ? {5'd0, last_return} : 8'd0) + {7'd0, page_free_valid};
  wire [5:0] uncovered_frames_base = uncovered_frames - {5'd0, uncovered_release};
  wire [7:0] uncovered_pages_base = uncovered_pages
                                    - ((return_later & last_uncovered) ? {5'd0, last_return} : 8'd0)
                                    - (uncovered_release ? {5'd0, grant_pages} : 8'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_pages <= 8'd128;
      uncovered_frames <= 6'd0;
      uncovered_pages <= 8'd0;
    end else begin
      avail_pages <= admit ? avail_base - admit_pages : avail_base;
      uncovered_frames <= (admit & ~covered) ? uncovered_frames_base + 6'd1 : uncovered_frames_base;
      uncovered_pages <= (admit & ~covered) ? uncovered_pages_base + admit_pages : uncovered_pages_base;
    end
  end

  // Entries
  generate
    for (i = 0; i < N; i = i + 1) begin : entry
      wire same_gr = grant_valid & ~grant_onehot[i] & (entry_stream[6*i +: 6] == grant_stream);
      wire same_cr = credit_event & (entry_stream[6*i +: 6] == cred_stream);
      wire alloc_clk;
      wire last_clk;
      reg        valid_q;
      reg        ready_q;
      reg        credit_q;
      reg        uncovered_q;
      reg  [5:0] ahead_q;
      reg  [5:0] stream_q;
      reg  [6:0] page_q;
      reg  [2:0] pages_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          ready_q <= 1'b0;
          credit_q <= 1'b0;
          uncovered_q <= 1'b0;
          ahead_q <= 6'd0;
        end else if (alloc_onehot[i]) begin
          valid_q <= 1'b1;
          ready_q <= 1'b0;
          credit_q <= credit_st_left;
          uncovered_q <= ~covered;
          ahead_q <= frames_st_ahead;
        end else begin
          if (grant_valid & grant_onehot[i]) begin
            valid_q <= 1'b0;
          end
          if (ready_onehot[i]) begin
            ready_q <= 1'b1;
          end
          if (same_cr) begin
            credit_q <= 1'b1;
          end else if (same_gr) begin
            credit_q <= credit_gr_left;
          end
          if (same_gr & valid_q) begin
            ahead_q <= ahead_q - 6'd1;
          end
        end
      end

      // Fields written once per frame share a gated clock
      clock_gate u_alloc_gate (
        .clk(clk),
        .enable(alloc_onehot[i]),
        .scan_en(scan_en),
        .gclk(alloc_clk)
      );

      always @(posedge alloc_clk or negedge rst_n) begin
        if (!rst_n) begin
          stream_q <= 6'd0;
        end else begin
          stream_q <= st_stream;
        end
      end

      clock_gate u_last_gate (
        .clk(clk),
        .enable(last_onehot[i]),
        .scan_en(scan_en),
        .gclk(last_clk)
      );

      always @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
          page_q <= 7'd0;
          pages_q <= 3'd0;
        end else begin
          page_q <= frm_last_page;
          pages_q <= frm_last_pages;
        end
      end

      assign entry_valid[i] = valid_q;
      assign entry_ready[i] = ready_q;
      assign entry_credit[i] = credit_q;
      assign entry_uncovered[i] = uncovered_q;
      assign entry_ahead[6*i +: 6] = ahead_q;
      assign entry_stream[6*i +: 6] = stream_q;
      assign entry_page[7*i +: 7] = page_q;
      assign entry_pages[3*i +: 3] = pages_q;
    end
  endgenerate

  // Age matrix, upper triangle only. Bit (i, j) with i < j is set while entry
  // i is older than entry j.
  wire [N*N-1:0] older;

  generate
    for (i = 0; i < N; i = i + 1) begin : age_row
      assign older[N*i + i] = 1'b0;
      for (j = i + 1; j < N; j = j + 1) begin : age_col
        reg older_q;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            older_q <= 1'b0;
          end else if (alloc_onehot[j]) begin
            older_q <= 1'b1;
          end else if (alloc_onehot[i]) begin
            older_q <= 1'b0;
          end
        end

        assign older[N*i + j] = older_q;
        assign older[N*j + i] = ~older_q;
      end
    end
  endgenerate

  // Eligibility, registered
  wire [N-1:0] eligible;

  generate
    for (i = 0; i < N; i = i + 1) begin : elig
      assign eligible[i] = entry_valid[i] & entry_ready[i] & entry_credit[i]
                           & (entry_ahead[6*i +: 6] == 6'd0)
                           & ~(grant_valid & grant_onehot[i]);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= {N{1'b0}};
    end else begin
      eligible_q <= eligible;
    end
  end

  // Oldest eligible entry
  wire [N-1:0] oldest;

  generate
    for (i = 0; i < N; i = i + 1) begin : pick
      wire [N-1:0] older_than_i;

      for (j = 0; j < N; j = j + 1) begin : col
        assign older_than_i[j] = older[N*j + i];
      end

      assign oldest[i] = eligible_q[i] & ~|(eligible_q & older_than_i);
    end
  endgenerate

  wire select = rel_ready & ~grant_valid & (|eligible_q);

  reg [5:0] pick_stream;
  reg [6:0] pick_page;
  reg [2:0] pick_pages;
  reg       pick_uncovered;

  always @(*) begin
    pick_stream = 6'd0;
    pick_page = 7'd0;
    pick_pages = 3'd0;
    pick_uncovered = 1'b0;
    for (m = 0; m < N; m = m + 1) begin
      pick_stream = pick_stream | ({6{oldest[m]}} & entry_stream[6*m +: 6]);
      pick_page = pick_page | ({7{oldest[m]}} & entry_page[7*m +: 7]);
      pick_pages = pick_pages | ({3{oldest[m]}} & entry_pages[3*m +: 3]);
      pick_uncovered = pick_uncovered | (oldest[m] & entry_uncovered[m]);
    end
  end

  // Grant register, also the release port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_onehot <= {N{1'b0}};
      grant_stream <= 6'd0;
      grant_pages <= 3'd0;
      grant_uncovered <= 1'b0;
      rel_valid <= 1'b0;
      rel_stream <= 6'd0;
      rel_page <= 7'd0;
    end else begin
      grant_valid <= select;
      rel_valid <= select;
      if (select) begin
        grant_onehot <= oldest;
        grant_stream <= pick_stream;
        grant_pages <= pick_pages;
        grant_uncovered <= pick_uncovered;
        rel_stream <= pick_stream;
        rel_page <= pick_page;
      end
    end
  end

endmodule
