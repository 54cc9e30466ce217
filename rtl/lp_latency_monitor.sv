// Read and bypass latency stamps for the ring status. A stamp is measured once
// a pass and shown on the output only at done. The ring samples the outputs
// while its synchronized copy of busy is low, and busy has by then been high
// for far longer than that copy takes to rise.
//
// Passes issue at least three cycles apart and the read path is four cycles
// long, so the first operand of one pass can reach PE(0,0) after the next
// pass has issued its first step (an OS pass right after a pass of one
// vector). The read count belongs to the newest pass: read_pending counts the
// first steps issued whose operand has not yet reached PE(0,0), and a
// corner_first ends the count only when it is the newest pass's own.
module lp_latency_monitor (
  input  logic       clk,
  input  logic       reset,

  input  logic       issue_first,
  input  logic       corner_first,
  input  logic       east_edge_first,
  input  logic       bypass_first,
  input  logic       publish,

  output logic [7:0] read_stamp,
  output logic [7:0] bypass_stamp
);

  logic       read_counting;
  logic [7:0] read_count;
  logic [1:0] read_pending;
  logic       bypass_counting;
  logic [7:0] bypass_count;
  logic [7:0] read_measured;
  logic [7:0] bypass_measured;

  // Read path, from the first stream request to PE(0,0)
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 2'd0;
    end else if (issue_first && !corner_first) begin
      read_pending <= read_pending + 2'd1;
    end else if (corner_first && !issue_first && read_pending != 2'd0) begin
      read_pending <= read_pending - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_counting <= 1'b0;
      read_count <= 8'd0;
      read_measured <= 8'd0;
    end else if (issue_first) begin
      read_counting <= 1'b1;
      read_count <= 8'd1;
    end else if (read_counting && corner_first && read_pending == 2'd1) begin
      read_counting <= 1'b0;
      read_measured <= read_count;
    end else if (read_counting && read_count != 8'hff) begin
      read_count <= read_count + 8'd1;
    end
  end

  // Bypass link, from the east row 0 edge register to PE(0,4)
  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_counting <= 1'b0;
      bypass_count <= 8'd0;
      bypass_measured <= 8'd0;
    end else if (east_edge_first) begin
      bypass_counting <= 1'b1;
      bypass_count <= 8'd1;
    end else if (bypass_counting && bypass_first) begin
      bypass_counting <= 1'b0;
      bypass_measured <= bypass_count;
    end else if (bypass_counting && bypass_count != 8'hff) begin
      bypass_count <= bypass_count + 8'd1;
    end
  end

  // Published stamps
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stamp <= 8'd0;
      bypass_stamp <= 8'd0;
    end else if (publish) begin
      read_stamp <= read_measured;
      bypass_stamp <= bypass_measured;
    end
  end

endmodule
