// Measurement handshake between the core clock and the sensor reference clock.
module rfu_sensor_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sens_clk,
  input  logic       sens_rst_n,

  input  logic       sensor_start,
  output logic       sensor_pending,
  output logic [9:0] sensor_code,
  output logic       sensor_seen,

  output logic       meas_req,
  input  logic [9:0] code,
  input  logic       code_valid
);

  logic       core_req;         // four-phase request, clk domain
  logic       core_flush;       // set by the core reset, clk domain
  logic       sens_ack;         // four-phase acknowledge, sens_clk domain
  logic       sens_flush_ack;   // sensor side held idle, sens_clk domain
  logic       req_synced;
  logic       flush_synced;
  logic       ack_synced;
  logic       flush_ack_synced;
  logic [9:0] code_held;        // stable while sens_ack is 1

  // CORE SIDE
  rfu_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (sens_ack),
    .q   (ack_synced)
  );

  rfu_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk (clk),
    .d   (sens_flush_ack),
    .q   (flush_ack_synced)
  );

  // The reset sets core_flush, which holds the sensor side idle, and no request
  // is raised until the flush acknowledge has risen and fallen again. A core
  // reset can be shorter than a sens_clk period, so the sensor side could
  // otherwise miss the fall of the request and acknowledge it later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      core_flush <= 1'b1;
      sensor_pending <= 1'b0;
      sensor_seen <= 1'b0;
      sensor_code <= 10'd0;
    end else begin
      if (flush_ack_synced) begin
        core_flush <= 1'b0;
      end

      if (sensor_start && !sensor_pending) begin
        sensor_pending <= 1'b1;
      end

      if (sensor_pending && !core_req && !ack_synced && !core_flush && !flush_ack_synced) begin
        core_req <= 1'b1;
      end

      if (core_req && ack_synced) begin
        core_req <= 1'b0;
        sensor_pending <= 1'b0;
        sensor_seen <= 1'b1;
        sensor_code <= code_held;
      end
    end
  end

  // SENSOR SIDE
  rfu_sync #(.WIDTH(1)) u_req_sync (
    .clk (sens_clk),
    .d   (core_req),
    .q   (req_synced)
  );

  rfu_sync #(.WIDTH(1)) u_flush_sync (
    .clk (sens_clk),
    .d   (core_flush),
    .q   (flush_synced)
  );

  // meas_req and sens_ack encode idle, measuring and acknowledging. A request
  // that falls during a measurement aborts it, and so does a flush, which
  // also drops the acknowledge.
  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      meas_req <= 1'b0;
      sens_ack <= 1'b0;
      sens_flush_ack <= 1'b0;
    end else begin
      sens_flush_ack <= flush_synced;

      if (flush_synced) begin
        meas_req <= 1'b0;
        sens_ack <= 1'b0;
      end else if (meas_req) begin
        if (!req_synced) begin
          meas_req <= 1'b0;
        end else if (code_valid) begin
          meas_req <= 1'b0;
          sens_ack <= 1'b1;
        end
      end else if (sens_ack) begin
        if (!req_synced) begin
          sens_ack <= 1'b0;
        end
      end else if (req_synced && !code_valid) begin
        meas_req <= 1'b1;
      end
    end
  end

  // Held code has no reset, so a sensor reset never changes it under a
  // sampling core.
  always_ff @(posedge sens_clk) begin
    if (sens_rst_n && !flush_synced && meas_req && req_synced && code_valid) begin
      code_held <= code;
    end
  end

endmodule
