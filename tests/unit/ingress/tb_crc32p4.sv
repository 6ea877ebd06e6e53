// crc32p4 against a bit-serial reference
`timescale 1ns/1ps
module tb_crc32p4;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg         in_first = 1'b0;
  reg         in_last = 1'b0;
  reg  [3:0]  in_bytes = 4'd8;
  reg  [63:0] in_data = 64'd0;
  wire        out_valid;
  wire [31:0] out_crc;

  always #4 clk = ~clk;

  crc32p4 dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_bytes(in_bytes),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_crc(out_crc)
  );

  reg [7:0]  message [0:2047];
  integer    cycle = 0;
  integer    expect_cycle [0:4095];
  reg [31:0] expect_crc [0:4095];
  integer    expect_count = 0;
  integer    seen_count = 0;
  integer    errors = 0;

  function [31:0] reference;
    input integer length;
    integer i;
    integer b;
    reg [31:0] c;
    begin
      c = 32'hFFFFFFFF;
      for (i = 0; i < length; i = i + 1) begin
        c = c ^ message[i];
        for (b = 0; b < 8; b = b + 1) begin
          c = c[0] ? ((c >> 1) ^ 32'hC8DF352F) : (c >> 1);
        end
      end
      reference = ~c;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output monitor
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (seen_count >= expect_count) begin
        $display("FAIL crc: unexpected out_valid at cycle %0d", cycle);
        errors = errors + 1;
      end else begin
        if (expect_cycle[seen_count] != cycle || expect_crc[seen_count] !== out_crc) begin
          $display("FAIL crc: frame %0d got %08x at cycle %0d, expected %08x at cycle %0d",
                   seen_count, out_crc, cycle, expect_crc[seen_count], expect_cycle[seen_count]);
          errors = errors + 1;
        end
        seen_count = seen_count + 1;
      end
    end
  end

  // Send message[0:length-1] as beats, with idle cycles between beats
  // when gaps is set. The last beat carries junk above in_bytes.
  task send;
    input integer length;
    input integer gaps;
    input integer junk;
    integer beat;
    integer beats;
    integer lane;
    integer bytes;
    begin
      beats = (length + 7) / 8;
      for (beat = 0; beat < beats; beat = beat + 1) begin
        bytes = (beat == beats - 1) ? length - 8 * beat : 8;
        for (lane = 0; lane < 8; lane = lane + 1) begin
          if (lane < bytes) begin
            in_data[8 * lane +: 8] = message[8 * beat + lane];
          end else begin
            in_data[8 * lane +: 8] = junk ? $random : 8'd0;
          end
        end
        in_valid = 1'b1;
        in_first = (beat == 0);
        in_last = (beat == beats - 1);
        in_bytes = bytes;
        if (in_last) begin
          expect_cycle[expect_count] = cycle + 2;
          expect_crc[expect_count] = reference(length);
          expect_count = expect_count + 1;
        end
        @(posedge clk);
        #1;
        if (gaps && ($random & 3) == 0) begin
          in_valid = 1'b0;
          in_first = $random;
          in_last = $random;
          in_data = {$random, $random};
          @(posedge clk);
          #1;
        end
      end
    end
  endtask

  integer n;
  integer i;
  integer length;

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // check value
    for (i = 0; i < 9; i = i + 1) begin
      message[i] = "1" + i;
    end
    send(9, 0, 0);
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (expect_crc[0] !== 32'h1697D06A || seen_count != 1) begin
      $display("FAIL crc: check value %08x, seen %0d", expect_crc[0], seen_count);
      errors = errors + 1;
    end

    // every length up to 40, back to back, junk above the last lane
    for (length = 1; length <= 40; length = length + 1) begin
      for (i = 0; i < length; i = i + 1) begin
        message[i] = $random;
      end
      send(length, 0, 1);
    end

    // random lengths with gaps
    for (n = 0; n < 300; n = n + 1) begin
      length = 1 + ({$random} % 200);
      for (i = 0; i < length; i = i + 1) begin
        message[i] = $random;
      end
      send(length, n & 1, n & 2);
      if (n % 5 == 0) begin
        in_valid = 1'b0;
        @(posedge clk);
        #1;
      end
    end

    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (seen_count != expect_count) begin
      $display("FAIL crc: %0d results for %0d frames", seen_count, expect_count);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS crc32p4: %0d frames", seen_count);
    end else begin
      $display("FAIL crc32p4: %0d errors", errors);
    end
    $finish;
  end

endmodule
