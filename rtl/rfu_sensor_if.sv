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

  logic       core_req;     // four-phase request, clk domain
  logic       sens_ack;     // four-phase acknowledge, sens_clk domain
  logic       req_synced;
  logic       ack_synced;
  logic [9:0] code_held;    // stable while sens_ack is 1

  // CORE SIDE
  rfu_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (sens_ack),
    .q   (ack_synced)
  );

  // A new request waits for the acknowledge of the last one to fall, which
  // also covers a core reset that left the sensor side acknowledging.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      sensor_pending <= 1'b0;
      sensor_seen <= 1'b0;
      sensor_code <= 10'd0;
    end else begin
      if (sensor_start && !sensor_pending) begin
        sensor_pending <= 1'b1;
      end
      if (sensor_pending && !core_req && !ack_synced) begin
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

  // meas_req and sens_ack encode idle, measuring and acknowledging. A request
  // that falls during a measurement aborts it.
  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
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

  // Held code has no reset, so a sensor reset never changes it under a
  // sampling core.
  always_ff @(posedge sens_clk) begin
    if (sens_rst_n && meas_req && req_synced && code_valid) begin
      code_held <= code;
    end
  end

endmodule
