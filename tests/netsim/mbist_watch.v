// Accesses of one SRAM macro port through its BIST pins during an MBIST run
module mbist_watch_port #(
  parameter DEPTH = 512,
  parameter ADDR_WIDTH = 9
) (
  input wire                  window,
  input wire                  clk,
  input wire                  en,
  input wire                  men,
  input wire                  wen,
  input wire                  ren,
  input wire [ADDR_WIDTH-1:0] addr
);

  integer writes = 0;
  integer reads = 0;
  integer written = 0;
  integer read = 0;
  integer unknown = 0;
  reg [DEPTH-1:0] written_map = {DEPTH{1'b0}};
  reg [DEPTH-1:0] read_map = {DEPTH{1'b0}};

  // The kit model takes the BIST pins while en is high and acts only on an
  // exact 1, so an edge with an unknown enable or address is counted apart
  // and reaches no address.
  always @(posedge clk) begin
    if (window) begin
      if (en === 1'b1 && men === 1'b1) begin
        if ($isunknown({wen, ren}) || ((wen || ren) && $isunknown(addr))) begin
          unknown = unknown + 1;
        end else begin
          if (wen) begin
            writes = writes + 1;
            if (!written_map[addr]) written = written + 1;
            written_map[addr] = 1'b1;
          end
          if (ren) begin
            reads = reads + 1;
            if (!read_map[addr]) read = read + 1;
            read_map[addr] = 1'b1;
          end
        end
      end else if ($isunknown(en) || (en === 1'b1 && $isunknown(men))) begin
        unknown = unknown + 1;
      end
    end
  end

  function string summary;
    input string port;
    summary = $sformatf("port %s: %0d writes, %0d reads, %0d of %0d written, %0d of %0d read, %0d unknown",
                        port, writes, reads, written, DEPTH, read, DEPTH, unknown);
  endfunction

endmodule
