// Register port on reg_clk, with its two handshakes to and from the core clock domain.
module lmq_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        config_ready,
  output logic [7:0]  thread_enable,
  output logic [4:0]  drain_watermark,
  output logic [1:0]  reservation_count,
  output logic        inject_armed,
  output logic [6:0]  inject_position_a,
  output logic        inject_flip_a,
  output logic [6:0]  inject_position_b,
  output logic        inject_flip_b,
  input  logic        inject_used,
  input  logic [1:0]  corrected_reads,
  input  logic [1:0]  uncorrectable_reads
);

  localparam logic [7:0]  ENABLE_RESET = 8'hff;
  localparam logic [4:0]  WATERMARK_RESET = 5'd8;
  localparam logic [1:0]  RESERVATION_RESET = 2'd1;
  localparam logic [11:0] COUNT_MAX = 12'hfff;

  function automatic logic [11:0] saturating_add(input logic [11:0] count, input logic [1:0] increment);
    logic [12:0] sum;
    sum = {1'b0, count} + {11'd0, increment};
    return sum[12] ? COUNT_MAX : sum[11:0];
  endfunction

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WRITE,
    PORT_DONE
  } port_state_t;

  // REGISTER DOMAIN STATE
  port_state_t port_state;
  logic [7:0]  enable_register;
  logic [4:0]  watermark_register;
  logic [1:0]  reservation_register;
  logic [15:0] injection_register;            // positions and flips as written
  logic        message_inject;                // the message comes from a write of register 4
  logic        message_arm;
  logic        message_clear_corrected;
  logic        message_clear_uncorrectable;
  logic        request_toggle;
  logic        message_in_flight;
  logic        message_check;
  logic        message_from_write;
  logic        transfer_due;                  // set by reg_reset, cleared one cycle ahead of the next message
  logic        transfer_pending;              // set by reg_reset, cleared by the next message
  logic [25:0] shadow_status;
  logic        shadow_armed;
  logic        status_seen;
  logic        status_primed;                 // a snapshot has arrived since reg_reset

  // CORE DOMAIN STATE
  logic        taken_toggle;
  logic [1:0]  applied_delay;
  logic        applied_toggle;
  logic        transfer_wanted;               // set by core_reset, cleared by the next message applied
  logic        transfer_due_seen;
  logic [11:0] corrected_count;
  logic [11:0] uncorrectable_count;
  logic        corrected_flag;
  logic        uncorrectable_flag;
  logic        status_toggle;
  logic [26:0] status_hold;

  // SYNCHRONIZED
  logic request_sync;
  logic applied_sync;
  logic transfer_due_sync;
  logic transfer_wanted_sync;
  logic status_toggle_sync;
  logic status_seen_sync;

  logic        write_pending;
  logic        channel_idle;
  logic        send_write;
  logic        send_transfer;
  logic        resend_write;
  logic        write_done;
  logic        send_message;
  logic        read_accept;
  logic        reservation_valid;
  logic [31:0] read_value;
  logic        status_capture;
  logic        message_clock;
  logic        read_clock;
  logic        shadow_clock;
  logic        apply;
  logic        register_reset_seen;
  logic        clear_corrected;
  logic        clear_uncorrectable;
  logic        count_update;
  logic        status_snapshot;
  logic        config_clock;
  logic        count_clock;
  logic        hold_clock;

  // CROSSINGS
  // The request toggle and the status acknowledge are synchronized without reset, so that the core side follows
  // them through core_reset and never takes an old message for a new one, nor changes the held snapshot while the
  // register side may still capture it. The applied toggle is kept live through reg_reset for the same reason, and
  // the reset mark is followed through core_reset, so that a core leaving reset sees it at once.
  lmq_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  lmq_sync u_applied_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (applied_toggle),
    .sync_out (applied_sync)
  );

  lmq_sync u_transfer_due_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (transfer_due),
    .sync_out (transfer_due_sync)
  );

  lmq_sync u_transfer_wanted_sync (
    .clk      (reg_clk),
    .rst      (reg_reset),
    .async_in (transfer_wanted),
    .sync_out (transfer_wanted_sync)
  );

  lmq_sync u_status_toggle_sync (
    .clk      (reg_clk),
    .rst      (reg_reset),
    .async_in (status_toggle),
    .sync_out (status_toggle_sync)
  );

  lmq_sync u_status_seen_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (status_seen),
    .sync_out (status_seen_sync)
  );

  // REQUEST PORT
  assign read_accept = port_state == PORT_IDLE && reg_req && !reg_write;
  assign write_pending = (port_state == PORT_IDLE && reg_req && reg_write) ||
                         (port_state == PORT_WRITE && !message_from_write);

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= read_accept || write_done;
      case (port_state)
        PORT_IDLE: begin
          if (read_accept)
            port_state <= PORT_DONE;
          else if (reg_req)
            port_state <= PORT_WRITE;
        end
        PORT_WRITE: begin
          if (write_done)
            port_state <= PORT_DONE;
        end
        default: begin
          if (!reg_req)
            port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      4'd0: read_value[7:0] = enable_register;
      4'd1: read_value[4:0] = watermark_register;
      4'd2: read_value[1:0] = reservation_register;
      4'd3: read_value[25:0] = shadow_status;
      4'd4: read_value[16:0] = {shadow_armed, injection_register};
      default: read_value = 32'd0;
    endcase
  end

  lmq_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || read_accept || reg_ack),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reg_reset || !read_accept)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= read_value;
  end

  // MESSAGE CHANNEL TO THE CORE
  // Every message carries the whole configuration, so any message also serves as the full transfer after a reset.
  // A write is acknowledged one cycle after its applied toggle returns, when transfer_wanted from the same or an
  // earlier core edge has surely arrived too. If the core was reset meanwhile, the message is sent again, because a
  // core in reset follows the toggle without applying it.
  assign channel_idle = applied_sync == request_toggle && !message_in_flight && !message_check;
  assign send_write = channel_idle && !transfer_due && write_pending;
  assign send_transfer = channel_idle && !transfer_due && !write_pending && (transfer_pending || transfer_wanted_sync);
  assign resend_write = message_check && message_from_write && transfer_wanted_sync;
  assign write_done = message_check && message_from_write && !transfer_wanted_sync;
  assign send_message = send_write || send_transfer || resend_write;

  // The first edge of reg_reset leaves the request toggle alone, so the reset sends the core nothing. Later reset
  // edges clear it, which gives it a known value after the first reset. The reset mark stands at the core by then,
  // and the core lets such a change pass without applying it. The mark drops one cycle ahead of the transfer that
  // follows the reset, so that the core applies that transfer.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      if (transfer_due)
        request_toggle <= 1'b0;
      message_in_flight <= 1'b0;
      message_check <= 1'b0;
      message_from_write <= 1'b0;
      transfer_due <= 1'b1;
      transfer_pending <= 1'b1;
    end else begin
      request_toggle <= request_toggle ^ send_message;
      message_in_flight <= send_message || (message_in_flight && applied_sync != request_toggle);
      message_check <= message_in_flight && applied_sync == request_toggle;
      if (send_write)
        message_from_write <= 1'b1;
      else if (write_done)
        message_from_write <= 1'b0;
      if (channel_idle)
        transfer_due <= 1'b0;
      if (send_message)
        transfer_pending <= 1'b0;
    end
  end

  // REGISTERS AND MESSAGE ACTION
  // The registers are the held data of the message, so they change only when a message is sent. The first message
  // after reg_reset also acts as a write of register 4, which disarms an injection that the core still holds.
  assign reservation_valid = reg_wdata[31:2] == 30'd0 && reg_wdata[1:0] != 2'd0;

  lmq_clock_gate u_message_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || send_write || send_transfer),
    .test_enable (scan_en),
    .gated_clk   (message_clock)
  );

  always_ff @(posedge message_clock) begin
    if (reg_reset) begin
      enable_register <= ENABLE_RESET;
      watermark_register <= WATERMARK_RESET;
      reservation_register <= RESERVATION_RESET;
      injection_register <= 16'd0;
      message_inject <= 1'b0;
      message_arm <= 1'b0;
      message_clear_corrected <= 1'b0;
      message_clear_uncorrectable <= 1'b0;
    end else if (send_write) begin
      case (reg_addr)
        4'd0: enable_register <= reg_wdata[7:0];
        4'd1: watermark_register <= reg_wdata[4:0];
        4'd2: begin
          if (reservation_valid)
            reservation_register <= reg_wdata[1:0];
        end
        4'd4: injection_register <= reg_wdata[15:0];
        default: begin
        end
      endcase
      message_inject <= reg_addr == 4'd4 || transfer_pending;
      message_arm <= reg_addr == 4'd4 && reg_wdata[16];
      message_clear_corrected <= reg_addr == 4'd3 && reg_wdata[24];
      message_clear_uncorrectable <= reg_addr == 4'd3 && reg_wdata[25];
    end else begin  // send_transfer
      message_inject <= transfer_pending;
      message_arm <= 1'b0;
      message_clear_corrected <= 1'b0;
      message_clear_uncorrectable <= 1'b0;
    end
  end

  // STATUS SHADOW
  // The first snapshot after reg_reset may have waited through the whole reset, so it is acknowledged and dropped.
  // While the core is in reset or waiting for its first message, its status is zero, so the shadow is held at zero
  // rather than left with a copy from before the core reset.
  assign status_capture = status_toggle_sync != status_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      status_seen <= 1'b0;
      status_primed <= 1'b0;
    end else begin
      status_seen <= status_toggle_sync;
      status_primed <= status_primed || status_capture;
    end
  end

  lmq_clock_gate u_shadow_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || status_capture || transfer_wanted_sync),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (reg_reset || transfer_wanted_sync || !status_primed) begin
      shadow_status <= 26'd0;
      shadow_armed <= 1'b0;
    end else begin
      shadow_status <= status_hold[25:0];
      shadow_armed <= status_hold[26];
    end
  end

  // CORE APPLY
  // The core takes every change of the request toggle, and applies the message only out of reset and while the
  // reset mark of the register side is down. The rising edge of the mark drops config_ready until the transfer that
  // follows the register reset is applied.
  // The applied toggle returns three cycles after the apply. A core reset that enters within those cycles, as one
  // whose pin fell just before the apply does, sets transfer_wanted no later than the toggle returns, so the write
  // is sent again rather than acknowledged.
  assign apply = !core_reset && !transfer_due_sync && request_sync != taken_toggle;
  assign register_reset_seen = transfer_due_sync && !transfer_due_seen;

  always_ff @(posedge clk) begin
    taken_toggle <= request_sync;
    applied_delay <= {applied_delay[0], taken_toggle};
    applied_toggle <= applied_delay[1];
    transfer_due_seen <= transfer_due_sync;
    if (core_reset) begin
      transfer_wanted <= 1'b1;
      config_ready <= 1'b0;
    end else begin
      if (apply)
        transfer_wanted <= 1'b0;
      if (register_reset_seen)
        config_ready <= 1'b0;
      else if (apply)
        config_ready <= 1'b1;
    end
  end

  lmq_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (core_reset || apply),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (core_reset) begin
      thread_enable <= ENABLE_RESET;
      drain_watermark <= WATERMARK_RESET;
      reservation_count <= RESERVATION_RESET;
      inject_position_a <= 7'd0;
      inject_flip_a <= 1'b0;
      inject_position_b <= 7'd0;
      inject_flip_b <= 1'b0;
    end else begin
      thread_enable <= enable_register;
      drain_watermark <= watermark_register;
      reservation_count <= reservation_register;
      if (message_inject) begin
        inject_position_a <= injection_register[6:0];
        inject_flip_a <= injection_register[7];
        inject_position_b <= injection_register[14:8];
        inject_flip_b <= injection_register[15];
      end
    end
  end

  // A write of register 4 sets the arm state as written, so a write with the arm bit low cancels a pending
  // injection. A new arm in the cycle of inject_used belongs to the next store.
  always_ff @(posedge clk) begin
    if (core_reset)
      inject_armed <= 1'b0;
    else if (apply && message_inject)
      inject_armed <= message_arm;
    else if (inject_used)
      inject_armed <= 1'b0;
  end

  // ECC COUNTS
  // A clear takes the old count, and the reads of the same cycle count after it.
  assign clear_corrected = apply && message_clear_corrected;
  assign clear_uncorrectable = apply && message_clear_uncorrectable;
  assign count_update = core_reset || apply || corrected_reads != 2'd0 || uncorrectable_reads != 2'd0;

  lmq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_update),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (core_reset) begin
      corrected_count <= 12'd0;
      uncorrectable_count <= 12'd0;
      corrected_flag <= 1'b0;
      uncorrectable_flag <= 1'b0;
    end else begin
      corrected_count <= saturating_add(clear_corrected ? 12'd0 : corrected_count, corrected_reads);
      uncorrectable_count <= saturating_add(clear_uncorrectable ? 12'd0 : uncorrectable_count, uncorrectable_reads);
      corrected_flag <= (corrected_flag && !clear_corrected) || corrected_reads != 2'd0;
      uncorrectable_flag <= (uncorrectable_flag && !clear_uncorrectable) || uncorrectable_reads != 2'd0;
    end
  end

  // STATUS SNAPSHOT TO THE REGISTER DOMAIN
  // The hold register changes only once its last snapshot has been acknowledged, and never during core_reset. After
  // a reset the core waits for the acknowledge to return to zero before it takes the next snapshot.
  assign status_snapshot = !core_reset && status_toggle == status_seen_sync;

  always_ff @(posedge clk) begin
    if (core_reset)
      status_toggle <= 1'b0;
    else
      status_toggle <= status_toggle ^ status_snapshot;
  end

  lmq_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (status_snapshot),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    status_hold <= {inject_armed, uncorrectable_flag, corrected_flag, uncorrectable_count, corrected_count};
  end

endmodule
