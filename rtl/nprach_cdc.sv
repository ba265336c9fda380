// Configuration, event and status crossings between hclk and clk.
module nprach_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // hclk side
  input  logic [54:0] config_set,      // {separation, threshold, cell_id, count_code, offset, reps_m1, grid_shift, input_shift, format, enable}
  input  logic        config_written,
  output logic [3:0]  status,          // {pending, searching, active, configured}
  output logic [2:0]  irq_events,      // {config_error, frame_error, done}

  // clk side
  output logic        cfg_configured,
  output logic        cfg_enable,
  output logic        cfg_format,
  output logic [1:0]  cfg_input_shift,
  output logic [4:0]  cfg_grid_shift,
  output logic [6:0]  cfg_reps_m1,
  output logic [5:0]  cfg_offset,
  output logic [1:0]  cfg_count_code,
  output logic [8:0]  cfg_cell_id,
  output logic [15:0] cfg_threshold,
  output logic [5:0]  cfg_separation,
  input  logic        ev_done,
  input  logic        ev_frame_error,
  input  logic        ev_config_error,
  input  logic        st_active,
  input  logic        st_searching
);

  localparam logic [54:0] CONFIG_RESET = {6'd4, 16'h0600, 9'd0, 2'd3, 6'd0, 7'd0, 5'd12, 2'd0, 1'b0, 1'b0}; // register reset values

  logic        config_pending;
  logic        config_request;
  logic        config_acknowledge_sync;
  logic        config_idle;
  logic        config_start;
  logic        held_clk;
  logic [54:0] config_held;
  logic        config_request_sync;
  logic        config_acknowledge;
  logic        config_capture;
  logic        received_clk;
  logic [54:0] config_received;
  logic        configured;
  logic        configured_sync;

  logic [2:0] event_raised;
  logic [2:0] event_pending;
  logic       event_request;
  logic       event_acknowledge_sync;
  logic       event_idle;
  logic       event_start;
  logic [2:0] event_held;
  logic       event_request_sync;
  logic       event_acknowledge;
  logic       event_capture;

  logic [2:0] status_sync;

  // CONFIGURATION, HCLK SIDE
  assign config_idle = !config_request && !config_acknowledge_sync;
  assign config_start = config_idle && (config_pending || !configured_sync);

  // Pending resets to 1 so that the register reset values are sent after hresetn
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
    end else if (config_written) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  nprach_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // The held copy has no reset: a transfer cut by hresetn still carries a complete set
  always_ff @(posedge held_clk) begin
    config_held <= config_set;
  end

  // Reset high, so that after hresetn no set is loaded before the acknowledge has
  // been seen low. Reset low would let the held copy reload during hresetn while
  // the clk side may still be capturing the set in flight.
  nprach_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_config_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  // CONFIGURATION, CLK SIDE
  nprach_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_capture = config_request_sync && !config_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (config_capture) begin
      configured <= 1'b1;
    end
  end

  nprach_clock_gate u_received_gate (
    .clk         (clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_received <= CONFIG_RESET;
    end else begin
      config_received <= config_held;
    end
  end

  assign cfg_configured = configured;
  assign {cfg_separation,
          cfg_threshold,
          cfg_cell_id,
          cfg_count_code,
          cfg_offset,
          cfg_reps_m1,
          cfg_grid_shift,
          cfg_input_shift,
          cfg_format,
          cfg_enable} = config_received;

  // EVENTS, CLK SIDE
  assign event_raised = {ev_config_error, ev_frame_error, ev_done};
  assign event_idle = !event_request && !event_acknowledge_sync;
  assign event_start = event_idle && (|event_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
    end else if (event_start) begin
      event_pending <= event_raised;
    end else begin
      event_pending <= event_pending | event_raised;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_request <= 1'b0;
    end else if (event_start) begin
      event_request <= 1'b1;
    end else if (event_acknowledge_sync) begin
      event_request <= 1'b0;
    end
  end

  // No reset, for the same reason as the held configuration
  always_ff @(posedge clk) begin
    if (event_start) begin
      event_held <= event_pending;
    end
  end

  // Reset high, as on the hclk side
  nprach_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_event_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_acknowledge),
    .q     (event_acknowledge_sync)
  );

  // EVENTS, HCLK SIDE
  nprach_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_event_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_request),
    .q     (event_request_sync)
  );

  assign event_capture = event_request_sync && !event_acknowledge;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      event_acknowledge <= 1'b0;
    end else begin
      event_acknowledge <= event_request_sync;
    end
  end

  assign irq_events = event_held & {3{event_capture}};

  // STATUS
  nprach_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({st_searching, st_active, configured}),
    .q     (status_sync)
  );

  assign configured_sync = status_sync[0];
  assign status = {config_pending || config_request, status_sync};

endmodule
