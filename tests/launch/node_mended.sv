// Ring node handshakes, held words loaded while idle
module launch_node (
  input  logic       clk,
  input  logic       clk_ring,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       rst_n_pin,
  input  logic       rst_ring_n_pin,
  input  logic       scan_mode,
  input  logic [7:0] ring_data,
  input  logic       ring_write,
  input  logic [7:0] status,
  output logic [7:0] config_copy,
  output logic [7:0] status_copy
);

  logic       powerup_ring_rst_n;
  logic       powerup_core_rst_n;

  logic [7:0] config_bits;
  logic [7:0] config_hold;
  logic       config_changed;
  logic       config_request;
  logic       config_ack_ring;
  logic       config_start;
  logic       config_request_core;
  logic       config_ack;

  logic [7:0] status_hold;
  logic       status_request;
  logic       status_ack_core;
  logic       status_start;
  logic       status_request_ring;
  logic       status_ack;

  // Reset each requester's group only when both pins are low
  reset_sync u_powerup_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_n_pin | rst_ring_n_pin),
    .scan_mode (scan_mode),
    .rst_out_n (powerup_ring_rst_n)
  );

  reset_sync u_powerup_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n_pin | rst_ring_n_pin),
    .scan_mode (scan_mode),
    .rst_out_n (powerup_core_rst_n)
  );

  // Take the ring's writes
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      config_bits <= '0;
      config_changed <= 1'b1;
    end else if (ring_write) begin
      config_bits <= ring_data;
      config_changed <= 1'b1;
    end else if (config_start) begin
      config_changed <= 1'b0;
    end
  end

  // Send the configuration to the core
  assign config_start = ring_rst_n && powerup_ring_rst_n && config_request == config_ack_ring && config_changed;

  always_ff @(posedge clk_ring) begin
    if (!powerup_ring_rst_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= !config_request;
    end
  end

  // Load the held word in every cycle without a transfer in flight
  always_ff @(posedge clk_ring) begin
    if (!powerup_ring_rst_n) begin
      config_hold <= '0;
    end else if (config_request == config_ack_ring) begin
      config_hold <= config_bits;
    end
  end

  sync_2ff u_config_ack_sync (
    .clk   (clk_ring),
    .rst_n (powerup_ring_rst_n),
    .d     (config_ack),
    .q     (config_ack_ring)
  );

  sync_2ff u_config_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      config_copy <= '0;
    end else if (config_request_core != config_ack) begin
      config_ack <= config_request_core;
      config_copy <= config_hold;
    end
  end

  // Send the status to the ring
  assign status_start = core_rst_n && powerup_core_rst_n && status_request == status_ack_core;

  always_ff @(posedge clk) begin
    if (!powerup_core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request == status_ack_core) begin
      status_hold <= status;
    end
  end

  sync_2ff u_status_ack_sync (
    .clk   (clk),
    .rst_n (powerup_core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  sync_2ff u_status_request_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_ring;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (status_request_ring != status_ack) begin
      status_copy <= status_hold;
    end
  end

endmodule
