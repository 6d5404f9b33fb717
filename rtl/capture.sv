// Slot capture: registers the sample stream, numbers the samples of the open slot and writes
// sample i to address i of the slot buffer named by frame_number. A slot opens on slot_start
// and stays open to the end of its frame. Samples beyond 512 or outside an open slot are
// dropped as extra, and starts off the grid are dropped as off-grid. The count and flags are
// given live, so that the value in the cycle at offset 1023 includes that cycle's sample.
module capture
  import limonite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [23:0] smp_data,
  input  logic [7:0]  smp_tag,
  input  logic        slot_start,
  input  logic        grid_set,
  input  logic [9:0]  frame_offset,
  input  logic [1:0]  frame_number,
  output logic        start_seen,
  output logic [7:0]  capture_tag,
  output logic [9:0]  capture_count,
  output logic        capture_extra_seen,
  output logic        capture_off_grid_seen,
  output logic        extra_sample,
  output logic        off_grid_start,
  output logic        cap_write,
  output logic [1:0]  cap_buffer,
  output logic [8:0]  cap_address,
  output logic [23:0] cap_data,
  output logic        tap_valid,
  output logic [6:0]  tap_index,
  output logic [23:0] tap_data
);

  // input registers
  logic        input_valid;
  logic        input_start;
  logic [23:0] input_data;
  logic [7:0]  input_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= smp_valid;
      input_start <= smp_valid && smp_start;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= smp_data;
    input_tag  <= smp_tag;
  end

  assign start_seen  = input_start;
  assign capture_tag = input_tag;

  // slot state of the current frame
  logic       slot_open;
  logic [9:0] taken;
  logic       extra_seen;
  logic       off_grid_seen;
  logic       frame_last;
  logic       accept;
  logic [8:0] address;

  assign frame_last = (frame_offset == 10'd1023);
  assign accept     = slot_start || (input_valid && !input_start && slot_open && !taken[9]);
  assign address    = slot_start ? 9'd0 : taken[8:0];

  // A start that is not accepted before the grid exists came while the core had no
  // settings, and is ignored without being counted.
  assign off_grid_start = input_start && grid_set && !slot_start;
  assign extra_sample   = input_valid && !input_start && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open     <= 1'b0;
      taken         <= '0;
      extra_seen    <= 1'b0;
      off_grid_seen <= 1'b0;
    end else if (slot_start) begin
      slot_open     <= 1'b1;
      taken         <= 10'd1;
      extra_seen    <= 1'b0;
      off_grid_seen <= 1'b0;
    end else if (!grid_set || frame_last) begin
      slot_open     <= 1'b0;
      taken         <= '0;
      extra_seen    <= 1'b0;
      off_grid_seen <= 1'b0;
    end else begin
      taken         <= taken + {9'd0, accept};
      extra_seen    <= extra_seen || extra_sample;
      off_grid_seen <= off_grid_seen || off_grid_start;
    end
  end

  // live values for the scheduler
  assign capture_count         = slot_start ? 10'd1 : taken + {9'd0, accept};
  assign capture_extra_seen    = extra_seen || extra_sample;
  assign capture_off_grid_seen = off_grid_seen || off_grid_start;

  // detector tap, in the cycle of the sample's frame offset
  assign tap_valid = accept && (address < 9'(DETECT_SAMPLES));
  assign tap_index = address[6:0];
  assign tap_data  = input_data;

  // write to the slot buffer in capture role
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_write <= 1'b0;
    end else begin
      cap_write <= accept;
    end
  end

  always_ff @(posedge clk) begin
    cap_buffer  <= frame_number;
    cap_address <= address;
    cap_data    <= input_data;
  end

endmodule
