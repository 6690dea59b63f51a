// Reads each step's new pulse from the decode half of the window buffer,
// quantizes it, forms the unary and pairwise addresses and reads both tables.
// The forward pass meets pulse t as the later pulse of its pair and the
// backward pass meets pulse s - 1 as the earlier one, so one word read per
// step does, with an eight-stage delay line for the other pulse of each slot.
// While the engine is frozen, each memory repeats its last read so that the
// data is on its pins again when the engine moves on.
module feature_quantizer (
  input  logic        rst,
  input  logic        engine_clk,
  input  logic        stall,
  input  logic [9:0]  cycle_next,
  input  logic [7:0]  slot_empty,
  // decode half of the window buffer
  output logic        window_read,
  output logic [7:0]  window_address,
  input  logic [63:0] window_data,
  // tables
  output logic        unary_read,
  output logic [7:0]  unary_address,
  input  logic [31:0] unary_data,
  output logic        pair_read,
  output logic [7:0]  pair_address,
  input  logic [63:0] pair_data,
  // to the engine
  output logic [23:0] phi,
  output logic [62:0] psi,
  output logic [1:0]  call_base,
  output logic        call_valid
);

  // step of the token that each stage register will hold
  logic [9:0]  cycle_issue;
  logic [9:0]  cycle_features;
  logic [9:0]  cycle_tables;
  logic [6:0]  step_issue;
  logic [6:0]  step_features;
  logic [6:0]  step_tables;
  logic [6:0]  backward_pulse;

  assign cycle_issue = cycle_next;
  assign cycle_features = cycle_next - 10'd2;
  assign cycle_tables = cycle_next - 10'd3;
  assign step_issue = cycle_issue[9:3];
  assign step_features = cycle_features[9:3];
  assign step_tables = cycle_tables[9:3];
  assign backward_pulse = 7'd110 - step_issue;

  // window read issue
  logic       issue_read;
  logic [7:0] issue_address;
  logic       last_window_read;
  logic [7:0] last_window_address;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      issue_read <= 1'b0;
      last_window_read <= 1'b0;
    end else begin
      issue_read <= step_issue < 7'd96;
      last_window_read <= issue_read;
    end
  end

  always_ff @(posedge engine_clk) begin
    issue_address[7:5] <= cycle_issue[2:0];
    issue_address[4:0] <= (step_issue < 7'd48) ? step_issue[5:1] : backward_pulse[5:1];
    last_window_address <= issue_address;
  end

  assign window_read = stall ? last_window_read : issue_read;
  assign window_address = stall ? last_window_address : issue_address;

  // word capture
  logic [63:0] word;

  always_ff @(posedge engine_clk) begin
    word <= window_data;
  end

  // feature stage control
  logic       new_is_odd;
  logic       backward;
  logic       backward_first;
  logic       forward_first;
  logic       empty;

  always_ff @(posedge engine_clk) begin
    new_is_odd <= step_features[0];
    backward <= step_features >= 7'd48;
    backward_first <= step_features == 7'd48;
    forward_first <= step_features == 7'd0;
    empty <= slot_empty[cycle_features[2:0]];
  end

  // features of both pulses of the word
  logic [1:0] low_channel;
  logic [3:0] low_width;
  logic [3:0] low_amplitude;
  logic [3:0] low_ipd;
  logic       low_valid;
  logic [1:0] high_channel;
  logic [3:0] high_width;
  logic [3:0] high_amplitude;
  logic [3:0] high_ipd;
  logic       high_valid;

  pulse_features u_low (
    .pulse          (word[31:0]),
    .channel        (low_channel),
    .width_code     (low_width),
    .amplitude_code (low_amplitude),
    .ipd_code       (low_ipd),
    .valid          (low_valid)
  );

  pulse_features u_high (
    .pulse          (word[63:32]),
    .channel        (high_channel),
    .width_code     (high_width),
    .amplitude_code (high_amplitude),
    .ipd_code       (high_ipd),
    .valid          (high_valid)
  );

  // feature word: valid, ipd, amplitude, width, channel
  logic [14:0] low_features;
  logic [14:0] high_features;
  logic [14:0] new_features;
  logic [14:0] kept_features;
  logic [14:0] current;
  logic [14:0] previous;
  logic [14:0] delay_line [8];

  assign low_features = {low_valid && !empty, low_ipd, low_amplitude, low_width, low_channel};
  assign high_features = {high_valid && !empty, high_ipd, high_amplitude, high_width, high_channel};
  assign new_features = new_is_odd ? high_features : low_features;
  assign kept_features = delay_line[7];

  always_ff @(posedge engine_clk) begin
    delay_line[0] <= new_features;
    for (int i = 1; i < 8; i++)
      delay_line[i] <= delay_line[i - 1];
  end

  // pulse s of the first backward step shares its word with pulse s - 1
  always_comb begin
    if (!backward) begin
      current = new_features;
      previous = kept_features;
    end else begin
      current = backward_first ? high_features : kept_features;
      previous = new_features;
    end
  end

  // table addresses
  logic signed [4:0] ratio;
  logic [2:0]        ratio_clamped;
  logic [7:0]        next_unary_address;
  logic [7:0]        next_pair_address;

  assign ratio = 5'(current[9:6]) - 5'(previous[9:6]);
  assign ratio_clamped = (ratio > 5'sd3) ? 3'd3 : (ratio < -5'sd4) ? 3'b100 : ratio[2:0];
  assign next_unary_address = current[14] ? {current[5:2], current[9:6]} : 8'd0;

  always_comb begin
    if (current[14] && previous[14] && !forward_first)
      next_pair_address = {current[13:10], current[1:0] == previous[1:0], ratio_clamped};
    else
      next_pair_address = 8'd0;
  end

  // table reads
  logic       issue_unary;
  logic [7:0] issue_unary_address;
  logic       issue_pair;
  logic [7:0] issue_pair_address;
  logic       last_unary_read;
  logic [7:0] last_unary_address;
  logic       last_pair_read;
  logic [7:0] last_pair_address;
  logic [7:0] pair_address_pending;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      issue_unary <= 1'b0;
      issue_pair <= 1'b0;
      last_unary_read <= 1'b0;
      last_pair_read <= 1'b0;
    end else begin
      issue_unary <= step_tables < 7'd96;
      issue_pair <= issue_unary;
      last_unary_read <= issue_unary;
      last_pair_read <= issue_pair;
    end
  end

  always_ff @(posedge engine_clk) begin
    issue_unary_address <= next_unary_address;
    issue_pair_address <= next_pair_address;
    last_unary_address <= issue_unary_address;
    last_pair_address <= pair_address_pending;
  end

  // the pair read runs one cycle behind the unary read
  always_ff @(posedge engine_clk) begin
    pair_address_pending <= issue_pair_address;
  end

  assign unary_read = stall ? last_unary_read : issue_unary;
  assign unary_address = stall ? last_unary_address : issue_unary_address;
  assign pair_read = stall ? last_pair_read : issue_pair;
  assign pair_address = stall ? last_pair_address : pair_address_pending;

  // table data capture
  always_ff @(posedge engine_clk) begin
    phi <= unary_data[23:0];
    psi <= pair_data[62:0];
  end

  // base and validity of the called pulse
  always_ff @(posedge engine_clk) begin
    call_base <= current[1:0];
    call_valid <= current[14];
  end

endmodule
