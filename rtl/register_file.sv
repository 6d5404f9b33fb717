// Register port, settings and the crossing into the core
//
// On reg_clk the host reaches the shadow registers, the committed set and the counters through
// a four-phase handshake. A commit or a counter read goes to the core over a request and
// acknowledge crossing whose payload registers hold still while a transfer is open. The
// register side resends its committed set whenever the core reports that it has none, before
// it serves any access that needs the core. On clk the responder latches the set or takes a
// snapshot of the selected counter.
module register_file
  import limonite_pkg::*;
(
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_enable,
  output settings_t   core_settings,
  output logic        core_has_settings,
  output logic [4:0]  counter_select,
  input  logic [15:0] counter_value
);

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_UW_0 = 8'h04;
  localparam logic [7:0] ADDRESS_UW_1 = 8'h05;
  localparam logic [7:0] ADDRESS_UW_2 = 8'h06;
  localparam logic [7:0] ADDRESS_UW_3 = 8'h07;
  localparam logic [7:0] ADDRESS_THRESHOLD_1 = 8'h08;
  localparam logic [7:0] ADDRESS_THRESHOLD_2 = 8'h09;
  localparam logic [7:0] ADDRESS_LLR_SCALE = 8'h0A;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h0F;
  localparam logic [15:0] BLOCK_ID = 16'h4C4D;

  // reg_clk side

  // port input registers
  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [15:0] data_in;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in <= reg_write;
    address_in <= reg_addr;
    data_in <= reg_wdata;
  end

  // access decode
  logic is_commit;
  logic is_counter_read;
  logic needs_core;

  assign is_commit = write_in && address_in == ADDRESS_COMMIT;
  assign is_counter_read = !write_in && address_in >= {3'b000, COUNT_SLOTS}
                           && address_in <= {3'b000, COUNT_OFF_GRID_STARTS};
  assign needs_core = is_commit || is_counter_read;

  // host handshake
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_LOCAL,
    HOST_CORE,
    HOST_ACK
  } host_state_t;

  host_state_t host_state;
  logic        accept;

  assign accept = host_state == HOST_IDLE && request_in;

  // shadow registers and committed set
  logic [63:0] shadow_unique_word;
  logic [15:0] shadow_threshold_1;
  logic [15:0] shadow_threshold_2;
  logic [3:0]  shadow_llr_scale;
  settings_t   committed;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      shadow_unique_word <= UNIQUE_WORD_RESET;
      shadow_threshold_1 <= THRESHOLD_1_RESET;
      shadow_threshold_2 <= THRESHOLD_2_RESET;
      shadow_llr_scale <= LLR_SCALE_RESET;
      committed.unique_word <= UNIQUE_WORD_RESET;
      committed.threshold_1 <= THRESHOLD_1_RESET;
      committed.threshold_2 <= THRESHOLD_2_RESET;
      committed.llr_scale <= LLR_SCALE_RESET;
      committed.set_number <= 4'd0;
    end else if (accept && write_in) begin
      case (address_in)
        ADDRESS_UW_0: shadow_unique_word[15:0] <= data_in;
        ADDRESS_UW_1: shadow_unique_word[31:16] <= data_in;
        ADDRESS_UW_2: shadow_unique_word[47:32] <= data_in;
        ADDRESS_UW_3: shadow_unique_word[63:48] <= data_in;
        ADDRESS_THRESHOLD_1: shadow_threshold_1 <= data_in;
        ADDRESS_THRESHOLD_2: shadow_threshold_2 <= data_in;
        ADDRESS_LLR_SCALE: shadow_llr_scale <= data_in[3:0];
        ADDRESS_COMMIT: begin
          committed.unique_word <= shadow_unique_word;
          committed.threshold_1 <= shadow_threshold_1;
          committed.threshold_2 <= shadow_threshold_2;
          committed.llr_scale <= shadow_llr_scale;
          committed.set_number <= committed.set_number + 4'd1;
        end
        default: ;
      endcase
    end
  end

  // local read data
  logic        core_settings_seen;
  logic [15:0] register_value [16];
  logic [15:0] read_value;

  assign register_value[0] = BLOCK_ID;
  assign register_value[1] = {8'h00, committed.set_number, 3'b000, core_settings_seen};
  assign register_value[2] = 16'h0000;
  assign register_value[3] = 16'h0000;
  assign register_value[4] = shadow_unique_word[15:0];
  assign register_value[5] = shadow_unique_word[31:16];
  assign register_value[6] = shadow_unique_word[47:32];
  assign register_value[7] = shadow_unique_word[63:48];
  assign register_value[8] = shadow_threshold_1;
  assign register_value[9] = shadow_threshold_2;
  assign register_value[10] = {12'h000, shadow_llr_scale};
  assign register_value[11] = 16'h0000;
  assign register_value[12] = 16'h0000;
  assign register_value[13] = 16'h0000;
  assign register_value[14] = 16'h0000;
  assign register_value[15] = 16'h0000;

  assign read_value = !write_in && address_in[7:4] == 4'h0 ? register_value[address_in[3:0]] : 16'h0000;

  // crossing initiator
  typedef enum logic [1:0] {
    LINK_CLOSING,
    LINK_IDLE,
    LINK_OPEN
  } link_state_t;

  link_state_t link_state;
  logic        request;
  logic        acknowledge;
  logic [1:0]  settle_count;
  logic        link_for_host;
  logic        acknowledge_seen;
  logic        link_answered;
  logic        link_closed;
  logic        host_done;

  // payload, read by the core while the request is high
  logic        payload_counter_read;
  logic [4:0]  payload_counter;
  settings_t   payload_set;

  assign link_answered = link_state == LINK_OPEN && acknowledge_seen;
  assign link_closed = link_state == LINK_CLOSING && settle_count == 2'd3 && !acknowledge_seen;

  // A core reset can leave the core's answer out of date: the core is reset and answers the
  // same request again if it is still high. An access is acknowledged only if the core still
  // holds a set when the transfer closes, so an answer given from reset is never used.
  assign host_done = link_closed && link_for_host && core_settings_seen;

  // After the request falls the acknowledge is ignored for three cycles. By then the core has
  // seen the fall, so a second answer after a core reset has come and gone and a low
  // acknowledge is final. After a port reset the same wait covers the synchronizers' reset.
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      link_state <= LINK_CLOSING;
      request <= 1'b0;
      settle_count <= '0;
      link_for_host <= 1'b0;
    end else begin
      case (link_state)
        LINK_CLOSING: begin
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else if (!acknowledge_seen) begin
            link_state <= LINK_IDLE;
          end
        end
        LINK_IDLE: begin
          if (!core_settings_seen || host_state == HOST_CORE) begin
            link_state <= LINK_OPEN;
            request <= 1'b1;
            link_for_host <= core_settings_seen;
          end
        end
        default: begin
          if (acknowledge_seen) begin
            link_state <= LINK_CLOSING;
            request <= 1'b0;
            settle_count <= '0;
          end
        end
      endcase
    end
  end

  // The resend goes first whenever the core has no set, and it carries the committed copy.
  always_ff @(posedge reg_clk) begin
    if (link_state == LINK_IDLE) begin
      payload_counter_read <= core_settings_seen && is_counter_read;
      payload_counter <= address_in[4:0];
      payload_set <= committed;
    end
  end

  assign counter_select = payload_counter;

  // port outputs
  logic [15:0] returned_data;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      host_state <= HOST_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (request_in) begin
            if (needs_core) begin
              host_state <= HOST_CORE;
            end else begin
              host_state <= HOST_LOCAL;
            end
            reg_rdata <= read_value;
          end
        end
        HOST_LOCAL: begin
          host_state <= HOST_ACK;
          reg_ack <= 1'b1;
        end
        HOST_CORE: begin
          if (link_answered && link_for_host && payload_counter_read) begin
            reg_rdata <= returned_data;
          end
          if (host_done) begin
            host_state <= HOST_ACK;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_in) begin
            host_state <= HOST_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // synchronizers into reg_clk
  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Reset with the core and not with the port. A port reset then leaves the core's real state
  // in view, and a core reset clears it at once, so no access is acknowledged on an answer
  // given before that reset. The release cannot meet a rising input, because the core has no
  // set until a resend has crossed over after it.
  synchronizer #(
    .WIDTH (1)
  ) u_settings_sync (
    .clk      (reg_clk),
    .rst_n    (core_rst_n),
    .async_in (core_has_settings),
    .sync_out (core_settings_seen)
  );

  // clk side

  // crossing responder
  logic request_seen;
  logic answer;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign answer = request_seen && !acknowledge;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      core_has_settings <= 1'b0;
    end else begin
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      if (answer && !payload_counter_read) begin
        core_has_settings <= 1'b1;
      end
    end
  end

  // latched set and counter snapshot
  // Both load only when a request is answered, a few times in a run, so their clock is
  // gated by the answer.
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (payload_counter_read) begin
      returned_data <= counter_value;
    end else begin
      core_settings <= payload_set;
    end
  end

endmodule
