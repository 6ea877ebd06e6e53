// Credit return crossing. Credits taken on cr_ in the pcie domain go through an
// eight-entry flop FIFO with Gray pointers and leave as cred_ in the core domain.
// A taken credit waits two cycles before it is written, so that a credit taken at
// the first edge that samples a falling pin is dropped like the next two. Both
// pointers only ever step by one and are kept through lone resets. After a core
// reset the core side drops entries until it reads a marker that the pcie side
// writes once it has seen that reset end, so credits returned before the reset
// never reach the cleared counters.
module credit_crossing (
  input  wire       pcie_clk,
  input  wire       pcie_rst_n,
  input  wire       pcie_warn_n,
  input  wire       pcie_xing_clear,
  input  wire       core_in_reset_pcie,
  input  wire       refuse_pcie,

  input  wire       cr_valid,
  input  wire [5:0] cr_stream,
  input  wire [7:0] cr_count,
  output wire       cr_ready,

  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       core_warn_n,
  input  wire       core_xing_clear,

  output wire       cred_valid,
  output wire [5:0] cred_stream,
  output wire [7:0] cred_count
);

  function [3:0] to_gray4;
    input [3:0] value;
    begin
      to_gray4 = value ^ (value >> 1);
    end
  endfunction

  function [3:0] from_gray4;
    input [3:0] value;
    begin
      from_gray4[3] = value[3];
      from_gray4[2] = value[3] ^ value[2];
      from_gray4[1] = value[3] ^ value[2] ^ value[1];
      from_gray4[0] = value[3] ^ value[2] ^ value[1] ^ value[0];
    end
  endfunction

  // entries: {stream, count}, a zero count is a marker with the epoch in stream bit 0
  reg  [13:0] entry [0:7];

  // pcie side
  reg        take_valid;
  reg  [5:0] take_stream;
  reg  [7:0] take_count;
  reg        hold_valid;
  reg  [5:0] hold_stream;
  reg  [7:0] hold_count;
  reg        cr_ready_q;
  reg        marker_due;
  reg  [3:0] write_count;
  reg  [3:0] write_gray;
  reg        pcie_epoch;
  reg        core_reset_seen;
  wire [3:0] read_gray_pcie;

  // core side
  reg        discard;
  reg        core_epoch;
  reg        core_warn_seen;
  reg  [3:0] read_count;
  reg  [3:0] read_gray;
  reg        cred_valid_q;
  reg  [5:0] cred_stream_q;
  reg  [7:0] cred_count_q;
  wire [3:0] write_gray_core;

  // pcie side pointers and input
  sync_cell #(.WIDTH(4)) u_read_sync (
    .clk(pcie_clk),
    .d(read_gray),
    .q(read_gray_pcie)
  );

  wire [3:0] read_count_pcie = from_gray4(read_gray_pcie);
  wire       push_credit = hold_valid & pcie_warn_n;
  wire [3:0] fill = write_count - read_count_pcie;
  wire       push_marker = marker_due & ~core_in_reset_pcie & ~take_valid & ~hold_valid & pcie_warn_n &
                           (fill != 4'd8);
  wire       push = push_credit | push_marker;
  wire [3:0] write_next = write_count + {3'd0, push};
  wire [3:0] fill_next = write_next - read_count_pcie;
  wire       take = cr_valid & cr_ready_q;
  wire       marker_due_next = (marker_due | core_in_reset_pcie) & ~push_marker;
  wire       room_next = ({1'b0, fill_next} + {4'd0, take} + {4'd0, take_valid}) <= 5'd7;

  // write pointer and core reset epoch, kept through lone resets
  always @(posedge pcie_clk) begin
    if (pcie_xing_clear) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
      pcie_epoch <= 1'b0;
      core_reset_seen <= core_in_reset_pcie;
    end else begin
      core_reset_seen <= core_in_reset_pcie;
      if (core_in_reset_pcie && !core_reset_seen) begin
        pcie_epoch <= ~pcie_epoch;
      end
      if (push) begin
        write_count <= write_next;
        write_gray <= to_gray4(write_next);
      end
    end
  end

  always @(posedge pcie_clk) begin
    if (push) begin
      entry[write_count[2:0]] <= push_marker ? {5'd0, pcie_epoch, 8'd0} : {hold_stream, hold_count};
    end
  end

  always @(posedge pcie_clk or negedge pcie_rst_n) begin
    if (!pcie_rst_n) begin
      take_valid <= 1'b0;
      take_stream <= 6'd0;
      take_count <= 8'd0;
      hold_valid <= 1'b0;
      hold_stream <= 6'd0;
      hold_count <= 8'd0;
      cr_ready_q <= 1'b0;
      marker_due <= 1'b1;
    end else begin
      take_valid <= take;
      if (take) begin
        take_stream <= cr_stream;
        take_count <= cr_count;
      end
      hold_valid <= take_valid & (take_count != 8'd0);
      if (take_valid) begin
        hold_stream <= take_stream;
        hold_count <= take_count;
      end
      marker_due <= marker_due_next;
      cr_ready_q <= pcie_warn_n & ~core_in_reset_pcie & ~refuse_pcie & ~marker_due_next & room_next;
    end
  end

  // core side pointers and output
  sync_cell #(.WIDTH(4)) u_write_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_core)
  );

  wire        pop = (write_gray_core != read_gray) & core_warn_n;
  wire [13:0] head = entry[read_count[2:0]];
  wire        head_marker = (head[7:0] == 8'd0);
  wire [3:0]  read_next = read_count + 4'd1;

  always @(posedge core_clk) begin
    if (core_xing_clear) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      core_epoch <= 1'b0;
      core_warn_seen <= core_warn_n;
    end else begin
      core_warn_seen <= core_warn_n;
      if (core_warn_seen && !core_warn_n) begin
        core_epoch <= ~core_epoch;
      end
      if (pop) begin
        read_count <= read_next;
        read_gray <= to_gray4(read_next);
      end
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard <= 1'b1;
      cred_valid_q <= 1'b0;
      cred_stream_q <= 6'd0;
      cred_count_q <= 8'd0;
    end else begin
      cred_valid_q <= pop & ~head_marker & ~discard;
      if (pop) begin
        cred_stream_q <= head[13:8];
        cred_count_q <= head[7:0];
      end
      if (pop && head_marker && (head[8] == core_epoch)) begin
        discard <= 1'b0;
      end
    end
  end

  assign cr_ready = cr_ready_q;
  assign cred_valid = cred_valid_q;
  assign cred_stream = cred_stream_q;
  assign cred_count = cred_count_q;

endmodule
