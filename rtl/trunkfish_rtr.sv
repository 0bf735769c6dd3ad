module trunkfish_rtr #(
  parameter int NUM_VCS = 4,
  localparam int VW = $clog2(NUM_VCS)
) (
  // clocks, resets and scan
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // link receive (west)
  input  logic          rx_xp_valid,
  input  logic [VW-1:0] rx_xp_vc,
  input  logic [2:0]    rx_xp_route,
  input  logic [255:0]  rx_xp_flit,
  input  logic          rx_xp_restart,
  input  logic          rx_xm_valid,
  input  logic [VW-1:0] rx_xm_vc,
  input  logic [2:0]    rx_xm_route,
  input  logic [255:0]  rx_xm_flit,
  input  logic          rx_xm_restart,
  input  logic          rx_yp_valid,
  input  logic [VW-1:0] rx_yp_vc,
  input  logic [2:0]    rx_yp_route,
  input  logic [255:0]  rx_yp_flit,
  input  logic          rx_yp_restart,
  input  logic          rx_ym_valid,
  input  logic [VW-1:0] rx_ym_vc,
  input  logic [2:0]    rx_ym_route,
  input  logic [255:0]  rx_ym_flit,
  input  logic          rx_ym_restart,
  input  logic          rx_ep_valid,
  input  logic [VW-1:0] rx_ep_vc,
  input  logic [2:0]    rx_ep_route,
  input  logic [255:0]  rx_ep_flit,
  input  logic          rx_ep_restart,
  input  logic          rx_em_valid,
  input  logic [VW-1:0] rx_em_vc,
  input  logic [2:0]    rx_em_route,
  input  logic [255:0]  rx_em_flit,
  input  logic          rx_em_restart,

  // local inject (west)
  input  logic          inj_valid,
  input  logic [VW-1:0] inj_vc,
  input  logic [255:0]  inj_flit,
  input  logic          inj_restart,

  // credits to senders (west)
  output logic          crd_out_xp_valid,
  output logic [VW-1:0] crd_out_xp_vc,
  output logic          crd_out_xp_restart,
  output logic          crd_out_xm_valid,
  output logic [VW-1:0] crd_out_xm_vc,
  output logic          crd_out_xm_restart,
  output logic          crd_out_yp_valid,
  output logic [VW-1:0] crd_out_yp_vc,
  output logic          crd_out_yp_restart,
  output logic          crd_out_ym_valid,
  output logic [VW-1:0] crd_out_ym_vc,
  output logic          crd_out_ym_restart,
  output logic          crd_out_ep_valid,
  output logic [VW-1:0] crd_out_ep_vc,
  output logic          crd_out_ep_restart,
  output logic          crd_out_em_valid,
  output logic [VW-1:0] crd_out_em_vc,
  output logic          crd_out_em_restart,
  output logic          crd_out_lc_valid,
  output logic [VW-1:0] crd_out_lc_vc,
  output logic          crd_out_lc_restart,

  // ring input (west)
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,

  // link transmit (east)
  output logic          tx_xp_valid,
  output logic [VW-1:0] tx_xp_vc,
  output logic [2:0]    tx_xp_route,
  output logic [255:0]  tx_xp_flit,
  output logic          tx_xp_restart,
  output logic          tx_xm_valid,
  output logic [VW-1:0] tx_xm_vc,
  output logic [2:0]    tx_xm_route,
  output logic [255:0]  tx_xm_flit,
  output logic          tx_xm_restart,
  output logic          tx_yp_valid,
  output logic [VW-1:0] tx_yp_vc,
  output logic [2:0]    tx_yp_route,
  output logic [255:0]  tx_yp_flit,
  output logic          tx_yp_restart,
  output logic          tx_ym_valid,
  output logic [VW-1:0] tx_ym_vc,
  output logic [2:0]    tx_ym_route,
  output logic [255:0]  tx_ym_flit,
  output logic          tx_ym_restart,
  output logic          tx_ep_valid,
  output logic [VW-1:0] tx_ep_vc,
  output logic [2:0]    tx_ep_route,
  output logic [255:0]  tx_ep_flit,
  output logic          tx_ep_restart,
  output logic          tx_em_valid,
  output logic [VW-1:0] tx_em_vc,
  output logic [2:0]    tx_em_route,
  output logic [255:0]  tx_em_flit,
  output logic          tx_em_restart,

  // local eject (east)
  output logic          ej_valid,
  output logic [VW-1:0] ej_vc,
  output logic [255:0]  ej_flit,
  output logic          ej_restart,

  // credits from receivers (east)
  input  logic          crd_in_xp_valid,
  input  logic [VW-1:0] crd_in_xp_vc,
  input  logic          crd_in_xp_restart,
  input  logic          crd_in_xm_valid,
  input  logic [VW-1:0] crd_in_xm_vc,
  input  logic          crd_in_xm_restart,
  input  logic          crd_in_yp_valid,
  input  logic [VW-1:0] crd_in_yp_vc,
  input  logic          crd_in_yp_restart,
  input  logic          crd_in_ym_valid,
  input  logic [VW-1:0] crd_in_ym_vc,
  input  logic          crd_in_ym_restart,
  input  logic          crd_in_ep_valid,
  input  logic [VW-1:0] crd_in_ep_vc,
  input  logic          crd_in_ep_restart,
  input  logic          crd_in_em_valid,
  input  logic [VW-1:0] crd_in_em_vc,
  input  logic          crd_in_em_restart,
  input  logic          crd_in_lc_valid,
  input  logic [VW-1:0] crd_in_lc_vc,
  input  logic          crd_in_lc_restart,

  // ring output (east)
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data
);

  import rtr_pkg::*;

  logic core_reset_n;
  logic ring_reset_n;
  logic [3:0] restart_count;
  logic restart_hold;
  logic [3:0] intake_count;
  logic intake_hold;

  // register ring and configuration
  logic access_request;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0] access_status;
  logic core_reset_flag;
  logic core_reset_flag_acknowledge;
  logic [COORD_WIDTH-1:0] own_x;
  logic [COORD_WIDTH-1:0] own_y;
  logic [COORD_WIDTH-1:0] size_x_m1;
  logic [COORD_WIDTH-1:0] size_y_m1;
  logic configured;
  logic [NUM_PORTS*NUM_VCS*6-1:0] credit_limit;
  logic [NUM_PORTS-1:0] drop_full;
  logic [NUM_PORTS-1:0] drop_bad;
  logic [NUM_PORTS-1:0] credit_over;

  // route constants
  logic [COORD_WIDTH-1:0] next_x_plus1;
  logic [COORD_WIDTH-1:0] next_x_minus1;
  logic [COORD_WIDTH-1:0] next_x_plus2;
  logic [COORD_WIDTH-1:0] next_x_minus2;
  logic [COORD_WIDTH-1:0] next_y_plus1;
  logic [COORD_WIDTH-1:0] next_y_minus1;
  logic [COORD_WIDTH-1:0] centre_x;
  logic [COORD_WIDTH-1:0] centre_y;
  logic [COORD_WIDTH-1:0] x_plus1;
  logic [COORD_WIDTH-1:0] x_minus1;
  logic [COORD_WIDTH-1:0] x_plus2;
  logic [COORD_WIDTH-1:0] x_minus2;
  logic [COORD_WIDTH-1:0] y_plus1;
  logic [COORD_WIDTH-1:0] y_minus1;
  logic [PORT_EM:0] wrap;
  logic [X_CENTRES-1:0][13:0] x_thresholds;
  logic [Y_CENTRES-1:0][13:0] y_thresholds;
  logic [X_CENTRES-1:0][CENTRE_WIDTH-1:0] x_centre;
  logic [Y_CENTRES-1:0][CENTRE_WIDTH-1:0] y_centre;
  logic x_size_odd;

  // allocator, indexed input or output as named
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] head_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] bypass_request;
  logic [NUM_PORTS-1:0][VW-1:0] bypass_vc;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] credit_ok;
  logic [NUM_PORTS-1:0] choice_buffered;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] choice_vc;
  logic [NUM_PORTS-1:0] choice_bypass;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] choice_target;
  logic [NUM_PORTS-1:0][VW-1:0] choice_out_vc;
  logic [NUM_PORTS-1:0] granted;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] spend;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_q;

  // crossbar
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] xi_flit;
  logic [NUM_PORTS-1:0][VW-1:0] xi_vc;
  logic [NUM_PORTS-1:0][2:0] xi_route;
  logic [NUM_PORTS-1:0] out_valid;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] out_flit;
  logic [NUM_PORTS-1:0][VW-1:0] out_vc;
  logic [NUM_PORTS-2:0][2:0] out_route;

  assign scan_out = '0;

  // reset synchronizers
  rtr_sync2 #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  rtr_sync2 #(.WIDTH(1)) u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  // link restart
  // The ports register the hold once more, so their restart pins stay high for the 16 cycles
  // after the last cycle of the retimed reset.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      restart_count <= '0;
    end else if (restart_count != 4'd15) begin
      restart_count <= restart_count + 1'b1;
    end
  end

  assign restart_hold = restart_count != 4'd15;

  // Inputs hold their restart for the same 16 cycles after configured is set, because a
  // sender's flits can still be in flight when configured is cleared and set again.
  always_ff @(posedge clk) begin
    if (!core_reset_n || !configured) begin
      intake_count <= '0;
    end else if (intake_count != 4'd15) begin
      intake_count <= intake_count + 1'b1;
    end
  end

  assign intake_hold = intake_count != 4'd15;

  // register ring
  rtr_ring_node u_ring_node (
    .ring_clk                    (ring_clk),
    .ring_reset_n                (ring_reset_n),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (ring_out_valid),
    .ring_out_data               (ring_out_data),
    .access_request              (access_request),
    .access_write                (access_write),
    .access_address              (access_address),
    .access_write_data           (access_write_data),
    .access_acknowledge          (access_acknowledge),
    .access_read_data            (access_read_data),
    .access_status               (access_status),
    .core_reset_flag             (core_reset_flag),
    .core_reset_flag_acknowledge (core_reset_flag_acknowledge)
  );

  rtr_config #(.NUM_VCS(NUM_VCS)) u_config (
    .clk                         (clk),
    .reset_n                     (core_reset_n),
    .access_request              (access_request),
    .access_write                (access_write),
    .access_address              (access_address),
    .access_write_data           (access_write_data),
    .access_acknowledge          (access_acknowledge),
    .access_read_data            (access_read_data),
    .access_status               (access_status),
    .core_reset_flag             (core_reset_flag),
    .core_reset_flag_acknowledge (core_reset_flag_acknowledge),
    .own_x                       (own_x),
    .own_y                       (own_y),
    .size_x_m1                   (size_x_m1),
    .size_y_m1                   (size_y_m1),
    .configured                  (configured),
    .credit_limit                (credit_limit),
    .drop_full                   (drop_full),
    .drop_bad                    (drop_bad),
    .credit_over                 (credit_over)
  );

  // route constants
  // Every constant is registered once from the configuration registers, so that all of them
  // change at the same edge after a COORD or SIZE write. A route or VC computed in any cycle
  // then uses COORD and SIZE as they stood in one cycle, never parts of two.
  assign next_x_plus1 = coord_plus1(own_x, size_x_m1);
  assign next_x_minus1 = coord_minus1(own_x, size_x_m1);
  assign next_x_plus2 = coord_plus1(next_x_plus1, size_x_m1);
  assign next_x_minus2 = coord_minus1(next_x_minus1, size_x_m1);
  assign next_y_plus1 = coord_plus1(own_y, size_y_m1);
  assign next_y_minus1 = coord_minus1(own_y, size_y_m1);

  always_ff @(posedge clk) begin
    centre_x <= own_x;
    centre_y <= own_y;
    x_size_odd <= !size_x_m1[0];
    x_plus1 <= next_x_plus1;
    x_minus1 <= next_x_minus1;
    x_plus2 <= next_x_plus2;
    x_minus2 <= next_x_minus2;
    y_plus1 <= next_y_plus1;
    y_minus1 <= next_y_minus1;
  end

  always_ff @(posedge clk) begin
    wrap[PORT_XP] <= next_x_plus1 < own_x;
    wrap[PORT_XM] <= next_x_minus1 > own_x;
    wrap[PORT_YP] <= next_y_plus1 < own_y;
    wrap[PORT_YM] <= next_y_minus1 > own_y;
    wrap[PORT_EP] <= next_x_plus2 < own_x;
    wrap[PORT_EM] <= next_x_minus2 > own_x;
    x_thresholds[X_OWN] <= centre_thresholds(own_x, size_x_m1);
    x_thresholds[X_PLUS1] <= centre_thresholds(next_x_plus1, size_x_m1);
    x_thresholds[X_MINUS1] <= centre_thresholds(next_x_minus1, size_x_m1);
    x_thresholds[X_PLUS2] <= centre_thresholds(next_x_plus2, size_x_m1);
    x_thresholds[X_MINUS2] <= centre_thresholds(next_x_minus2, size_x_m1);
    y_thresholds[Y_OWN] <= centre_thresholds(own_y, size_y_m1);
    y_thresholds[Y_PLUS1] <= centre_thresholds(next_y_plus1, size_y_m1);
    y_thresholds[Y_MINUS1] <= centre_thresholds(next_y_minus1, size_y_m1);
  end

  assign x_centre[X_OWN] = {x_thresholds[X_OWN], centre_x};
  assign x_centre[X_PLUS1] = {x_thresholds[X_PLUS1], x_plus1};
  assign x_centre[X_MINUS1] = {x_thresholds[X_MINUS1], x_minus1};
  assign x_centre[X_PLUS2] = {x_thresholds[X_PLUS2], x_plus2};
  assign x_centre[X_MINUS2] = {x_thresholds[X_MINUS2], x_minus2};
  assign y_centre[Y_OWN] = {y_thresholds[Y_OWN], centre_y};
  assign y_centre[Y_PLUS1] = {y_thresholds[Y_PLUS1], y_plus1};
  assign y_centre[Y_MINUS1] = {y_thresholds[Y_MINUS1], y_minus1};

  // network inputs
  rtr_input_port #(.NUM_VCS(NUM_VCS), .PORT(PORT_XP)) u_input_xp (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .restart_hold    (intake_hold),
    .configured      (configured),
    .rx_valid        (rx_xp_valid),
    .rx_vc           (rx_xp_vc),
    .rx_route        (rx_xp_route),
    .rx_flit         (rx_xp_flit),
    .rx_restart      (rx_xp_restart),
    .crd_out_valid   (crd_out_xp_valid),
    .crd_out_vc      (crd_out_xp_vc),
    .crd_out_restart (crd_out_xp_restart),
    .x_centre        (x_centre),
    .y_centre        (y_centre),
    .x_size_odd      (x_size_odd),
    .head_request    (head_request[PORT_XP]),
    .bypass_request  (bypass_request[PORT_XP]),
    .bypass_vc       (bypass_vc[PORT_XP]),
    .choice_buffered (choice_buffered[PORT_XP]),
    .choice_vc       (choice_vc[PORT_XP]),
    .choice_bypass   (choice_bypass[PORT_XP]),
    .choice_target   (choice_target[PORT_XP][PORT_EM:0]),
    .choice_out_vc   (choice_out_vc[PORT_XP]),
    .granted         (granted[PORT_XP]),
    .xi_vc           (xi_vc[PORT_XP]),
    .xi_route        (xi_route[PORT_XP]),
    .xi_flit         (xi_flit[PORT_XP]),
    .drop_full       (drop_full[PORT_XP]),
    .drop_bad        (drop_bad[PORT_XP])
  );

  rtr_input_port #(.NUM_VCS(NUM_VCS), .PORT(PORT_XM)) u_input_xm (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .restart_hold    (intake_hold),
    .configured      (configured),
    .rx_valid        (rx_xm_valid),
    .rx_vc           (rx_xm_vc),
    .rx_route        (rx_xm_route),
    .rx_flit         (rx_xm_flit),
    .rx_restart      (rx_xm_restart),
    .crd_out_valid   (crd_out_xm_valid),
    .crd_out_vc      (crd_out_xm_vc),
    .crd_out_restart (crd_out_xm_restart),
    .x_centre        (x_centre),
    .y_centre        (y_centre),
    .x_size_odd      (x_size_odd),
    .head_request    (head_request[PORT_XM]),
    .bypass_request  (bypass_request[PORT_XM]),
    .bypass_vc       (bypass_vc[PORT_XM]),
    .choice_buffered (choice_buffered[PORT_XM]),
    .choice_vc       (choice_vc[PORT_XM]),
    .choice_bypass   (choice_bypass[PORT_XM]),
    .choice_target   (choice_target[PORT_XM][PORT_EM:0]),
    .choice_out_vc   (choice_out_vc[PORT_XM]),
    .granted         (granted[PORT_XM]),
    .xi_vc           (xi_vc[PORT_XM]),
    .xi_route        (xi_route[PORT_XM]),
    .xi_flit         (xi_flit[PORT_XM]),
    .drop_full       (drop_full[PORT_XM]),
    .drop_bad        (drop_bad[PORT_XM])
  );

  rtr_input_port #(.NUM_VCS(NUM_VCS), .PORT(PORT_YP)) u_input_yp (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .restart_hold    (intake_hold),
    .configured      (configured),
    .rx_valid        (rx_yp_valid),
    .rx_vc           (rx_yp_vc),
    .rx_route        (rx_yp_route),
    .rx_flit         (rx_yp_flit),
    .rx_restart      (rx_yp_restart),
    .crd_out_valid   (crd_out_yp_valid),
    .crd_out_vc      (crd_out_yp_vc),
    .crd_out_restart (crd_out_yp_restart),
    .x_centre        (x_centre),
    .y_centre        (y_centre),
    .x_size_odd      (x_size_odd),
    .head_request    (head_request[PORT_YP]),
    .bypass_request  (bypass_request[PORT_YP]),
    .bypass_vc       (bypass_vc[PORT_YP]),
    .choice_buffered (choice_buffered[PORT_YP]),
    .choice_vc       (choice_vc[PORT_YP]),
    .choice_bypass   (choice_bypass[PORT_YP]),
    .choice_target   (choice_target[PORT_YP][PORT_EM:0]),
    .choice_out_vc   (choice_out_vc[PORT_YP]),
    .granted         (granted[PORT_YP]),
    .xi_vc           (xi_vc[PORT_YP]),
    .xi_route        (xi_route[PORT_YP]),
    .xi_flit         (xi_flit[PORT_YP]),
    .drop_full       (drop_full[PORT_YP]),
    .drop_bad        (drop_bad[PORT_YP])
  );

  rtr_input_port #(.NUM_VCS(NUM_VCS), .PORT(PORT_YM)) u_input_ym (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .restart_hold    (intake_hold),
    .configured      (configured),
    .rx_valid        (rx_ym_valid),
    .rx_vc           (rx_ym_vc),
    .rx_route        (rx_ym_route),
    .rx_flit         (rx_ym_flit),
    .rx_restart      (rx_ym_restart),
    .crd_out_valid   (crd_out_ym_valid),
    .crd_out_vc      (crd_out_ym_vc),
    .crd_out_restart (crd_out_ym_restart),
    .x_centre        (x_centre),
    .y_centre        (y_centre),
    .x_size_odd      (x_size_odd),
    .head_request    (head_request[PORT_YM]),
    .bypass_request  (bypass_request[PORT_YM]),
    .bypass_vc       (bypass_vc[PORT_YM]),
    .choice_buffered (choice_buffered[PORT_YM]),
    .choice_vc       (choice_vc[PORT_YM]),
    .choice_bypass   (choice_bypass[PORT_YM]),
    .choice_target   (choice_target[PORT_YM][PORT_EM:0]),
    .choice_out_vc   (choice_out_vc[PORT_YM]),
    .granted         (granted[PORT_YM]),
    .xi_vc           (xi_vc[PORT_YM]),
    .xi_route        (xi_route[PORT_YM]),
    .xi_flit         (xi_flit[PORT_YM]),
    .drop_full       (drop_full[PORT_YM]),
    .drop_bad        (drop_bad[PORT_YM])
  );

  rtr_input_port #(.NUM_VCS(NUM_VCS), .PORT(PORT_EP)) u_input_ep (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .restart_hold    (intake_hold),
    .configured      (configured),
    .rx_valid        (rx_ep_valid),
    .rx_vc           (rx_ep_vc),
    .rx_route        (rx_ep_route),
    .rx_flit         (rx_ep_flit),
    .rx_restart      (rx_ep_restart),
    .crd_out_valid   (crd_out_ep_valid),
    .crd_out_vc      (crd_out_ep_vc),
    .crd_out_restart (crd_out_ep_restart),
    .x_centre        (x_centre),
    .y_centre        (y_centre),
    .x_size_odd      (x_size_odd),
    .head_request    (head_request[PORT_EP]),
    .bypass_request  (bypass_request[PORT_EP]),
    .bypass_vc       (bypass_vc[PORT_EP]),
    .choice_buffered (choice_buffered[PORT_EP]),
    .choice_vc       (choice_vc[PORT_EP]),
    .choice_bypass   (choice_bypass[PORT_EP]),
    .choice_target   (choice_target[PORT_EP][PORT_EM:0]),
    .choice_out_vc   (choice_out_vc[PORT_EP]),
    .granted         (granted[PORT_EP]),
    .xi_vc           (xi_vc[PORT_EP]),
    .xi_route        (xi_route[PORT_EP]),
    .xi_flit         (xi_flit[PORT_EP]),
    .drop_full       (drop_full[PORT_EP]),
    .drop_bad        (drop_bad[PORT_EP])
  );

  rtr_input_port #(.NUM_VCS(NUM_VCS), .PORT(PORT_EM)) u_input_em (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .restart_hold    (intake_hold),
    .configured      (configured),
    .rx_valid        (rx_em_valid),
    .rx_vc           (rx_em_vc),
    .rx_route        (rx_em_route),
    .rx_flit         (rx_em_flit),
    .rx_restart      (rx_em_restart),
    .crd_out_valid   (crd_out_em_valid),
    .crd_out_vc      (crd_out_em_vc),
    .crd_out_restart (crd_out_em_restart),
    .x_centre        (x_centre),
    .y_centre        (y_centre),
    .x_size_odd      (x_size_odd),
    .head_request    (head_request[PORT_EM]),
    .bypass_request  (bypass_request[PORT_EM]),
    .bypass_vc       (bypass_vc[PORT_EM]),
    .choice_buffered (choice_buffered[PORT_EM]),
    .choice_vc       (choice_vc[PORT_EM]),
    .choice_bypass   (choice_bypass[PORT_EM]),
    .choice_target   (choice_target[PORT_EM][PORT_EM:0]),
    .choice_out_vc   (choice_out_vc[PORT_EM]),
    .granted         (granted[PORT_EM]),
    .xi_vc           (xi_vc[PORT_EM]),
    .xi_route        (xi_route[PORT_EM]),
    .xi_flit         (xi_flit[PORT_EM]),
    .drop_full       (drop_full[PORT_EM]),
    .drop_bad        (drop_bad[PORT_EM])
  );

  // local input
  rtr_local_input #(.NUM_VCS(NUM_VCS)) u_input_lc (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .restart_hold    (intake_hold),
    .configured      (configured),
    .inj_valid       (inj_valid),
    .inj_vc          (inj_vc),
    .inj_flit        (inj_flit),
    .inj_restart     (inj_restart),
    .crd_out_valid   (crd_out_lc_valid),
    .crd_out_vc      (crd_out_lc_vc),
    .crd_out_restart (crd_out_lc_restart),
    .x_centre        (x_centre),
    .y_centre        (y_centre),
    .x_size_odd      (x_size_odd),
    .head_request    (head_request[PORT_LC]),
    .choice_buffered (choice_buffered[PORT_LC]),
    .choice_vc       (choice_vc[PORT_LC]),
    .choice_target   (choice_target[PORT_LC]),
    .choice_out_vc   (choice_out_vc[PORT_LC]),
    .granted         (granted[PORT_LC]),
    .xi_vc           (xi_vc[PORT_LC]),
    .xi_route        (xi_route[PORT_LC]),
    .xi_flit         (xi_flit[PORT_LC]),
    .drop_full       (drop_full[PORT_LC]),
    .drop_bad        (drop_bad[PORT_LC])
  );

  assign bypass_request[PORT_LC] = '0;
  assign bypass_vc[PORT_LC] = '0;

  // allocator
  rtr_switch_alloc #(.NUM_VCS(NUM_VCS)) u_switch_alloc (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .head_request    (head_request),
    .bypass_request  (bypass_request),
    .bypass_vc       (bypass_vc),
    .credit_ok       (credit_ok),
    .wrap            (wrap),
    .choice_buffered (choice_buffered),
    .choice_vc       (choice_vc),
    .choice_bypass   (choice_bypass),
    .choice_target   (choice_target),
    .choice_out_vc   (choice_out_vc),
    .granted         (granted),
    .spend           (spend),
    .grant_q         (grant_q)
  );

  // crossbar
  rtr_crossbar #(.NUM_VCS(NUM_VCS)) u_crossbar (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .grant     (grant_q),
    .in_flit   (xi_flit),
    .in_vc     (xi_vc),
    .in_route  (xi_route),
    .out_valid (out_valid),
    .out_flit  (out_flit),
    .out_vc    (out_vc),
    .out_route (out_route)
  );

  // network outputs
  rtr_output_port #(.NUM_VCS(NUM_VCS), .SIDE_WIDTH(VW + 3)) u_output_xp (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .restart_hold   (restart_hold),
    .out_valid      (out_valid[PORT_XP]),
    .out_side       ({out_route[PORT_XP], out_vc[PORT_XP]}),
    .out_flit       (out_flit[PORT_XP]),
    .tx_valid       (tx_xp_valid),
    .tx_side        ({tx_xp_route, tx_xp_vc}),
    .tx_flit        (tx_xp_flit),
    .tx_restart     (tx_xp_restart),
    .crd_in_valid   (crd_in_xp_valid),
    .crd_in_vc      (crd_in_xp_vc),
    .crd_in_restart (crd_in_xp_restart),
    .credit_limit   (credit_limit[PORT_XP*NUM_VCS*6 +: NUM_VCS*6]),
    .spend          (spend[PORT_XP]),
    .credit_ok      (credit_ok[PORT_XP]),
    .credit_over    (credit_over[PORT_XP])
  );

  rtr_output_port #(.NUM_VCS(NUM_VCS), .SIDE_WIDTH(VW + 3)) u_output_xm (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .restart_hold   (restart_hold),
    .out_valid      (out_valid[PORT_XM]),
    .out_side       ({out_route[PORT_XM], out_vc[PORT_XM]}),
    .out_flit       (out_flit[PORT_XM]),
    .tx_valid       (tx_xm_valid),
    .tx_side        ({tx_xm_route, tx_xm_vc}),
    .tx_flit        (tx_xm_flit),
    .tx_restart     (tx_xm_restart),
    .crd_in_valid   (crd_in_xm_valid),
    .crd_in_vc      (crd_in_xm_vc),
    .crd_in_restart (crd_in_xm_restart),
    .credit_limit   (credit_limit[PORT_XM*NUM_VCS*6 +: NUM_VCS*6]),
    .spend          (spend[PORT_XM]),
    .credit_ok      (credit_ok[PORT_XM]),
    .credit_over    (credit_over[PORT_XM])
  );

  rtr_output_port #(.NUM_VCS(NUM_VCS), .SIDE_WIDTH(VW + 3)) u_output_yp (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .restart_hold   (restart_hold),
    .out_valid      (out_valid[PORT_YP]),
    .out_side       ({out_route[PORT_YP], out_vc[PORT_YP]}),
    .out_flit       (out_flit[PORT_YP]),
    .tx_valid       (tx_yp_valid),
    .tx_side        ({tx_yp_route, tx_yp_vc}),
    .tx_flit        (tx_yp_flit),
    .tx_restart     (tx_yp_restart),
    .crd_in_valid   (crd_in_yp_valid),
    .crd_in_vc      (crd_in_yp_vc),
    .crd_in_restart (crd_in_yp_restart),
    .credit_limit   (credit_limit[PORT_YP*NUM_VCS*6 +: NUM_VCS*6]),
    .spend          (spend[PORT_YP]),
    .credit_ok      (credit_ok[PORT_YP]),
    .credit_over    (credit_over[PORT_YP])
  );

  rtr_output_port #(.NUM_VCS(NUM_VCS), .SIDE_WIDTH(VW + 3)) u_output_ym (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .restart_hold   (restart_hold),
    .out_valid      (out_valid[PORT_YM]),
    .out_side       ({out_route[PORT_YM], out_vc[PORT_YM]}),
    .out_flit       (out_flit[PORT_YM]),
    .tx_valid       (tx_ym_valid),
    .tx_side        ({tx_ym_route, tx_ym_vc}),
    .tx_flit        (tx_ym_flit),
    .tx_restart     (tx_ym_restart),
    .crd_in_valid   (crd_in_ym_valid),
    .crd_in_vc      (crd_in_ym_vc),
    .crd_in_restart (crd_in_ym_restart),
    .credit_limit   (credit_limit[PORT_YM*NUM_VCS*6 +: NUM_VCS*6]),
    .spend          (spend[PORT_YM]),
    .credit_ok      (credit_ok[PORT_YM]),
    .credit_over    (credit_over[PORT_YM])
  );

  rtr_output_port #(.NUM_VCS(NUM_VCS), .SIDE_WIDTH(VW + 3)) u_output_ep (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .restart_hold   (restart_hold),
    .out_valid      (out_valid[PORT_EP]),
    .out_side       ({out_route[PORT_EP], out_vc[PORT_EP]}),
    .out_flit       (out_flit[PORT_EP]),
    .tx_valid       (tx_ep_valid),
    .tx_side        ({tx_ep_route, tx_ep_vc}),
    .tx_flit        (tx_ep_flit),
    .tx_restart     (tx_ep_restart),
    .crd_in_valid   (crd_in_ep_valid),
    .crd_in_vc      (crd_in_ep_vc),
    .crd_in_restart (crd_in_ep_restart),
    .credit_limit   (credit_limit[PORT_EP*NUM_VCS*6 +: NUM_VCS*6]),
    .spend          (spend[PORT_EP]),
    .credit_ok      (credit_ok[PORT_EP]),
    .credit_over    (credit_over[PORT_EP])
  );

  rtr_output_port #(.NUM_VCS(NUM_VCS), .SIDE_WIDTH(VW + 3)) u_output_em (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .restart_hold   (restart_hold),
    .out_valid      (out_valid[PORT_EM]),
    .out_side       ({out_route[PORT_EM], out_vc[PORT_EM]}),
    .out_flit       (out_flit[PORT_EM]),
    .tx_valid       (tx_em_valid),
    .tx_side        ({tx_em_route, tx_em_vc}),
    .tx_flit        (tx_em_flit),
    .tx_restart     (tx_em_restart),
    .crd_in_valid   (crd_in_em_valid),
    .crd_in_vc      (crd_in_em_vc),
    .crd_in_restart (crd_in_em_restart),
    .credit_limit   (credit_limit[PORT_EM*NUM_VCS*6 +: NUM_VCS*6]),
    .spend          (spend[PORT_EM]),
    .credit_ok      (credit_ok[PORT_EM]),
    .credit_over    (credit_over[PORT_EM])
  );

  // local output
  rtr_output_port #(.NUM_VCS(NUM_VCS), .SIDE_WIDTH(VW)) u_output_lc (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .restart_hold   (restart_hold),
    .out_valid      (out_valid[PORT_LC]),
    .out_side       (out_vc[PORT_LC]),
    .out_flit       (out_flit[PORT_LC]),
    .tx_valid       (ej_valid),
    .tx_side        (ej_vc),
    .tx_flit        (ej_flit),
    .tx_restart     (ej_restart),
    .crd_in_valid   (crd_in_lc_valid),
    .crd_in_vc      (crd_in_lc_vc),
    .crd_in_restart (crd_in_lc_restart),
    .credit_limit   (credit_limit[PORT_LC*NUM_VCS*6 +: NUM_VCS*6]),
    .spend          (spend[PORT_LC]),
    .credit_ok      (credit_ok[PORT_LC]),
    .credit_over    (credit_over[PORT_LC])
  );

endmodule
