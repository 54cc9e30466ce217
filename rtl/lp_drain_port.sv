// Drain port. Finished banks are read in the order of their done pulses, one
// read for two beats, and a word lands in its bank's read register three
// cycles after the request. Reads are issued against two word slots, the read
// register and a spare register, so that a stall never lets a landing word
// overwrite one not yet sent. A word leaves its slot with its low half into the
// output register and its high half into a holding register, which keeps a
// beat on the port every cycle.
module lp_drain_port (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              push,
  input  logic              push_bank,
  input  logic [7:0]        push_base,
  input  logic [8:0]        push_words,
  output logic              release_bank_valid,
  output logic              release_bank,

  output logic [1:0]        port_request_valid,
  output logic [1:0][7:0]   port_request_address,
  input  logic [1:0][255:0] out_data,

  output logic              beat_valid,
  output logic              beat_last,
  output logic [127:0]      beat_data,
  input  logic              drain_ready
);

  // Banks to drain, head first
  logic [1:0]      job_valid;
  logic [1:0]      job_bank;
  logic [1:0][7:0] job_address;
  logic [1:0][8:0] job_words;
  logic            issue;
  logic            job_done;
  logic            push_to_head;

  assign job_done = issue && job_words[0] == 9'd1;
  assign push_to_head = job_done ? !job_valid[1] : !job_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 2'b00;
    end else begin
      if (push && push_to_head) begin
        job_valid[0] <= 1'b1;
      end else if (job_done) begin
        job_valid[0] <= job_valid[1];
      end
      if (push && !push_to_head) begin
        job_valid[1] <= 1'b1;
      end else if (job_done) begin
        job_valid[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && push_to_head) begin
      job_bank[0] <= push_bank;
      job_address[0] <= push_base;
      job_words[0] <= push_words;
    end else if (job_done) begin
      job_bank[0] <= job_bank[1];
      job_address[0] <= job_address[1];
      job_words[0] <= job_words[1];
    end else if (issue) begin
      job_address[0] <= job_address[0] + 8'd1;
      job_words[0] <= job_words[0] - 9'd1;
    end
    if (push && !push_to_head) begin
      job_bank[1] <= push_bank;
      job_address[1] <= push_base;
      job_words[1] <= push_words;
    end
  end

  // Reads in flight
  logic       requested;
  logic       requested_bank;
  logic       requested_last;
  logic       landing;
  logic       landing_bank;
  logic       landing_last;
  logic       slot_read_valid;
  logic       slot_read_bank;
  logic       slot_read_last;
  logic       slot_spare_valid;
  logic       slot_spare_bank;
  logic       slot_spare_last;
  logic       move;
  logic [2:0] words_held;

  // Words requested and not yet moved to the output, against two slots
  assign words_held = {2'd0, requested} + {2'd0, landing} + {2'd0, slot_read_valid} + {2'd0, slot_spare_valid};
  assign issue = job_valid[0] && words_held <= 3'd1;

  for (genvar bank = 0; bank < 2; bank++) begin : g_request
    assign port_request_valid[bank] = issue && job_bank[0] == 1'(bank);
    assign port_request_address[bank] = job_address[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      requested <= 1'b0;
      landing <= 1'b0;
      slot_read_valid <= 1'b0;
      slot_spare_valid <= 1'b0;
    end else begin
      requested <= issue;
      landing <= requested;
      if (landing) begin
        slot_read_valid <= 1'b1;
      end else if (move && !slot_spare_valid) begin
        slot_read_valid <= 1'b0;
      end
      if (landing && slot_read_valid && !(move && !slot_spare_valid)) begin
        slot_spare_valid <= 1'b1;
      end else if (move && slot_spare_valid) begin
        slot_spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    requested_bank <= job_bank[0];
    requested_last <= job_done;
    landing_bank <= requested_bank;
    landing_last <= requested_last;
    if (landing) begin
      slot_read_bank <= landing_bank;
      slot_read_last <= landing_last;
    end
    if (landing && slot_read_valid) begin
      slot_spare_bank <= slot_read_bank;
      slot_spare_last <= slot_read_last;
    end
  end

  // Spare word
  // A word still in the read register when the next one lands moves here.
  logic [255:0] slot_read_data;
  logic [255:0] spare_data;
  logic         spare_clk;

  assign slot_read_data = out_data[slot_read_bank];

  lp_clock_gate spare_gate (
    .clk(clk),
    .enable(landing && slot_read_valid),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= slot_read_data;
  end

  // Head word
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_bank;
  logic         head_last;

  assign head_valid = slot_spare_valid || slot_read_valid;
  assign head_data = slot_spare_valid ? spare_data : slot_read_data;
  assign head_bank = slot_spare_valid ? slot_spare_bank : slot_read_bank;
  assign head_last = slot_spare_valid ? slot_spare_last : slot_read_last;

  // Output and holding registers
  logic         output_free;
  logic         high_valid;
  logic         high_bank;
  logic         high_last;
  logic [127:0] high_data;
  logic         high_clk;
  logic         beat_bank;

  assign output_free = !beat_valid || drain_ready;
  assign move = output_free && !high_valid && head_valid;

  lp_clock_gate high_gate (
    .clk(clk),
    .enable(move),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_data <= head_data[255:128];
    high_bank <= head_bank;
    high_last <= head_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      high_valid <= 1'b0;
    end else if (output_free) begin
      beat_valid <= high_valid || head_valid;
      beat_last <= high_valid && high_last;
      high_valid <= move;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && high_valid) begin
      beat_data <= high_data;
      beat_bank <= high_bank;
    end else if (move) begin
      beat_data <= head_data[127:0];
    end
  end

  // The bank is free once its last beat is taken
  assign release_bank_valid = beat_valid && beat_last && drain_ready;
  assign release_bank = beat_bank;

endmodule
