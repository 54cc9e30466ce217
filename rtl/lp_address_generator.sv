// Byte address generator of one operand bank. We keep a running address for
// each level of the loop nest (g, fy, fx, y, x) and add one stride a step, so
// no multiplier is needed. At the end of a level the level above steps, and
// the levels below restart from its new value. The output address is the
// address of the bank's read in the current step, whose flags the generator
// registers from the sequencer's next-step flags.
module lp_address_generator (
  input  logic             clk,
  input  logic             reset,

  input  logic             load,
  input  logic [1:0]       load_role,
  input  logic [10:0]      load_base,
  input  logic [4:0][10:0] load_stride,

  input  logic             next_preload_step,
  input  logic             next_stream_step,
  input  logic             next_row_end,
  input  logic             next_phase_end,
  input  logic             next_fx_last,
  input  logic             next_fy_last,

  output logic             read,
  output logic [10:0]      address
);

  localparam logic [1:0] ROLE_PRELOAD = 2'd1;
  localparam logic [1:0] ROLE_STREAM = 2'd2;

  logic [1:0]       role;
  logic [4:0][10:0] stride;
  logic [10:0]      group_base;
  logic [10:0]      kernel_row_base;
  logic [10:0]      pass_base;
  logic [10:0]      row_base;

  // Step flags
  // Every generator keeps its own copy, marked keep so that synthesis does not
  // merge the six copies back into one register with the fanout of all six.
  logic preload_step;
  logic stream_step;
  logic row_end;
  logic phase_end;
  logic fx_last;
  logic fy_last;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      preload_step <= 1'b0;
      stream_step <= 1'b0;
    end else begin
      preload_step <= next_preload_step;
      stream_step <= next_stream_step;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    row_end <= next_row_end;
    phase_end <= next_phase_end;
    fx_last <= next_fx_last;
    fy_last <= next_fy_last;
  end

  assign read = (role == ROLE_PRELOAD && preload_step) || (role == ROLE_STREAM && stream_step);

  // One adder for every level
  logic [10:0] augend;
  logic [10:0] addend;
  logic [10:0] sum;

  always_comb begin
    if (phase_end && fx_last && fy_last) begin
      augend = group_base;
      addend = stride[4];
    end else if (phase_end && fx_last) begin
      augend = kernel_row_base;
      addend = stride[3];
    end else if (phase_end) begin
      augend = pass_base;
      addend = stride[2];
    end else if (row_end) begin
      augend = row_base;
      addend = stride[1];
    end else begin
      augend = address;
      addend = stride[0];
    end
  end

  assign sum = augend + addend;

  // Running addresses
  always_ff @(posedge clk) begin
    if (load) begin
      role <= load_role;
      stride <= load_stride;
      group_base <= load_base;
      kernel_row_base <= load_base;
      pass_base <= load_base;
      row_base <= load_base;
      address <= load_base;
    end else if (read) begin
      address <= sum;
      if (row_end || phase_end) begin
        row_base <= sum;
      end
      if (phase_end) begin
        pass_base <= sum;
      end
      if (phase_end && fx_last) begin
        kernel_row_base <= sum;
      end
      if (phase_end && fx_last && fy_last) begin
        group_base <= sum;
      end
    end
  end

endmodule
