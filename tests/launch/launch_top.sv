// Launch check test top
module launch_top (
  input  logic       clk,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic       rst_ring_n,
  input  logic       scan_mode,
  input  logic [7:0] ring_data,
  input  logic       ring_write,
  input  logic [7:0] status,
  output logic [7:0] config_copy,
  output logic [7:0] status_copy
);

  logic core_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  launch_node u_cfg_ring (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .rst_n_pin      (rst_n),
    .rst_ring_n_pin (rst_ring_n),
    .scan_mode      (scan_mode),
    .ring_data      (ring_data),
    .ring_write     (ring_write),
    .status         (status),
    .config_copy    (config_copy),
    .status_copy    (status_copy)
  );

endmodule
