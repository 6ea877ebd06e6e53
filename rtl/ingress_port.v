// Ingress port: input registers and the ing_tready throttle.
// The ready register drops for the cycle after an accepted tlast and keeps a
// new frame out until nine cycles after the previous first beat. Because the
// first of these must act in the cycle right after the tlast, ing_tvalid and
// ing_tlast reach the ready register through a few gates instead of being
// registered first. The parser takes every beat, so nothing is held back here.
module ingress_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        refuse,

  input  wire [63:0] ing_tdata,
  input  wire [7:0]  ing_tkeep,
  input  wire [7:0]  ing_tuser,
  input  wire        ing_tlast,
  input  wire        ing_tvalid,
  output wire        ing_tready,

  output reg         ip_valid,
  output reg         ip_first,
  output reg         ip_last,
  output reg  [63:0] ip_data,
  output reg  [7:0]  ip_keep,
  output reg  [7:0]  ip_user
);

  reg       ready_q;
  reg       in_frame_q;
  reg [3:0] since_first_q;

  wire accept = ing_tvalid & ready_q;
  wire accept_first = accept & ~in_frame_q;
  wire accept_last = accept & ing_tlast;

  // frame state after this cycle
  wire in_frame_next = accept ? ~ing_tlast : in_frame_q;
  wire first_allowed_next = ~accept_first & (since_first_q >= 4'd8);
  wire ready_next = ~refuse & ~accept_last & (in_frame_next | first_allowed_next);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_frame_q <= 1'b0;
      since_first_q <= 4'd9;
    end else begin
      ready_q <= ready_next;
      in_frame_q <= in_frame_next;
      if (accept_first) begin
        since_first_q <= 4'd1;
      end else if (since_first_q != 4'd9) begin
        since_first_q <= since_first_q + 4'd1;
      end
    end
  end

  // input registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_valid <= 1'b0;
      ip_first <= 1'b0;
      ip_last <= 1'b0;
      ip_data <= 64'd0;
      ip_keep <= 8'd0;
      ip_user <= 8'd0;
    end else begin
      ip_valid <= accept;
      if (accept) begin
        ip_first <= ~in_frame_q;
        ip_last <= ing_tlast;
        ip_data <= ing_tdata;
        ip_keep <= ing_tkeep;
        ip_user <= ing_tuser;
      end
    end
  end

  assign ing_tready = ready_q;

endmodule
