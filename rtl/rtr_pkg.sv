package rtr_pkg;

  // port indices, also the route codes
  localparam int NUM_PORTS = 7;
  localparam int PORT_XP = 0;
  localparam int PORT_XM = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YM = 3;
  localparam int PORT_EP = 4;
  localparam int PORT_EM = 5;
  localparam int PORT_LC = 6;
  localparam logic [2:0] ROUTE_INVALID = 3'd7;

  // sizes
  localparam int FLIT_WIDTH = 256;
  localparam int BUFFER_ENTRIES = 64;
  localparam int LOCAL_DEPTH = 5;
  localparam int COORD_WIDTH = 6;

  // route centres
  // A centre holds one coordinate with the two thresholds that decide the shorter direction
  // from it: upper = centre + floor(size / 2), and lower = upper - size when that is not negative.
  localparam int CENTRE_WIDTH = 20;
  localparam int X_CENTRES = 5;
  localparam int X_OWN = 0;
  localparam int X_PLUS1 = 1;
  localparam int X_MINUS1 = 2;
  localparam int X_PLUS2 = 3;
  localparam int X_MINUS2 = 4;
  localparam int Y_CENTRES = 3;
  localparam int Y_OWN = 0;
  localparam int Y_PLUS1 = 1;
  localparam int Y_MINUS1 = 2;

  // straight pairs, which may bypass the buffer
  function automatic bit is_straight(int in_port, int out_port);
    case (in_port)
      PORT_XM: return out_port == PORT_EP;
      PORT_EM: return out_port == PORT_EP;
      PORT_XP: return out_port == PORT_EM;
      PORT_EP: return out_port == PORT_EM;
      PORT_YM: return out_port == PORT_YP;
      PORT_YP: return out_port == PORT_YM;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [NUM_PORTS-1:0] straight_outputs(int in_port);
    logic [NUM_PORTS-1:0] outputs;
    for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
      outputs[out_port] = is_straight(in_port, out_port);
    end
    return outputs;
  endfunction

  // same ring and direction, so the dateline class is kept
  function automatic bit keeps_dateline(int in_port, int out_port);
    case (in_port)
      PORT_EM: return out_port == PORT_EP;
      PORT_EP: return out_port == PORT_EM;
      PORT_YM: return out_port == PORT_YP;
      PORT_YP: return out_port == PORT_YM;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit output_has_bypass(int out_port);
    for (int in_port = 0; in_port < NUM_PORTS; in_port++) begin
      if (is_straight(in_port, out_port)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // vc code on the hop after this router: {traffic class, dateline class}
  function automatic logic [2:0] next_vc(int in_port, int out_port, logic [2:0] vc, logic wrap);
    if (out_port == PORT_LC) begin
      return vc;
    end
    return {vc[2:1], wrap | (keeps_dateline(in_port, out_port) & vc[0])};
  endfunction

  function automatic logic [NUM_PORTS-1:0] route_decode(logic [2:0] route);
    logic [NUM_PORTS-1:0] onehot;
    for (int port = 0; port < NUM_PORTS; port++) begin
      onehot[port] = route == 3'(port);
    end
    return onehot;
  endfunction

  // torus neighbours
  function automatic logic [COORD_WIDTH-1:0] coord_plus1(logic [COORD_WIDTH-1:0] coord, logic [COORD_WIDTH-1:0] size_m1);
    return coord == size_m1 ? '0 : coord + 1'b1;
  endfunction

  function automatic logic [COORD_WIDTH-1:0] coord_minus1(logic [COORD_WIDTH-1:0] coord, logic [COORD_WIDTH-1:0] size_m1);
    return coord == '0 ? size_m1 : coord - 1'b1;
  endfunction

  // thresholds of a centre, without the centre itself
  function automatic logic [13:0] centre_thresholds(logic [COORD_WIDTH-1:0] centre, logic [COORD_WIDTH-1:0] size_m1);
    logic [6:0] size;
    logic [6:0] upper;
    logic [5:0] lower;
    logic lower_valid;
    size = {1'b0, size_m1} + 7'd1;
    upper = {1'b0, centre} + {1'b0, size[6:1]};
    lower_valid = upper >= size;
    lower = 6'(upper - size);
    return {lower_valid, lower, upper};
  endfunction

  // dimension-order route at a centre: x first (shorter way, + on a tie, odd distance on the
  // regular link, even on the express link), then y (+ on a tie), then local
  function automatic logic [2:0] dimension_route(
    logic [COORD_WIDTH-1:0] dest_x,
    logic [COORD_WIDTH-1:0] dest_y,
    logic [CENTRE_WIDTH-1:0] x_centre,
    logic [CENTRE_WIDTH-1:0] y_centre,
    logic x_size_odd
  );
    logic [COORD_WIDTH-1:0] cx;
    logic [6:0] x_upper;
    logic [5:0] x_lower;
    logic x_lower_valid;
    logic [COORD_WIDTH-1:0] cy;
    logic [6:0] y_upper;
    logic [5:0] y_lower;
    logic y_lower_valid;
    logic x_ahead;
    logic x_plus;
    logic x_plus_odd;
    logic x_odd;
    logic y_ahead;
    logic y_plus;
    {x_lower_valid, x_lower, x_upper, cx} = x_centre;
    {y_lower_valid, y_lower, y_upper, cy} = y_centre;

    x_ahead = dest_x > cx;
    x_plus = x_ahead ? {1'b0, dest_x} <= x_upper : x_lower_valid && dest_x <= x_lower;
    x_plus_odd = dest_x[0] ^ cx[0] ^ (!x_ahead && x_size_odd);
    x_odd = x_plus ? x_plus_odd : x_plus_odd ^ x_size_odd;

    y_ahead = dest_y > cy;
    y_plus = y_ahead ? {1'b0, dest_y} <= y_upper : y_lower_valid && dest_y <= y_lower;

    if (dest_x != cx) begin
      if (x_plus) begin
        return x_odd ? 3'(PORT_XP) : 3'(PORT_EP);
      end
      return x_odd ? 3'(PORT_XM) : 3'(PORT_EM);
    end
    if (dest_y != cy) begin
      return y_plus ? 3'(PORT_YP) : 3'(PORT_YM);
    end
    return 3'(PORT_LC);
  endfunction

  // centres of the next router, selected by a one-hot output
  function automatic logic [CENTRE_WIDTH-1:0] next_x_centre_of(
    logic [NUM_PORTS-1:0] out_port,
    logic [X_CENTRES-1:0][CENTRE_WIDTH-1:0] x_centre
  );
    logic in_x;
    in_x = out_port[PORT_XP] | out_port[PORT_XM] | out_port[PORT_EP] | out_port[PORT_EM];
    return (x_centre[X_PLUS1] & {CENTRE_WIDTH{out_port[PORT_XP]}})
         | (x_centre[X_MINUS1] & {CENTRE_WIDTH{out_port[PORT_XM]}})
         | (x_centre[X_PLUS2] & {CENTRE_WIDTH{out_port[PORT_EP]}})
         | (x_centre[X_MINUS2] & {CENTRE_WIDTH{out_port[PORT_EM]}})
         | (x_centre[X_OWN] & {CENTRE_WIDTH{!in_x}});
  endfunction

  function automatic logic [CENTRE_WIDTH-1:0] next_y_centre_of(
    logic [NUM_PORTS-1:0] out_port,
    logic [Y_CENTRES-1:0][CENTRE_WIDTH-1:0] y_centre
  );
    return (y_centre[Y_PLUS1] & {CENTRE_WIDTH{out_port[PORT_YP]}})
         | (y_centre[Y_MINUS1] & {CENTRE_WIDTH{out_port[PORT_YM]}})
         | (y_centre[Y_OWN] & {CENTRE_WIDTH{!(out_port[PORT_YP] | out_port[PORT_YM])}});
  endfunction

  // round robin: a comes before b when the pointer lies in (b, a], cyclically
  function automatic logic comes_before(logic [7:0] pointer, int count, int a, int b);
    logic ahead;
    int position;
    ahead = 1'b0;
    position = b;
    for (int step = 1; step < count; step++) begin
      position = (position + 1) % count;
      ahead = ahead | pointer[position];
      if (position == a) begin
        return ahead;
      end
    end
    return ahead;
  endfunction

  function automatic logic [7:0] round_robin(logic [7:0] request, logic [7:0] pointer, int count);
    logic [7:0] grant;
    grant = '0;
    for (int a = 0; a < count; a++) begin
      grant[a] = request[a];
      for (int b = 0; b < count; b++) begin
        if (b != a) begin
          grant[a] = grant[a] & (!request[b] | comes_before(pointer, count, a, b));
        end
      end
    end
    return grant;
  endfunction

  function automatic logic [2:0] onehot_index(logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int position = 0; position < 8; position++) begin
      index = index | (onehot[position] ? 3'(position) : 3'd0);
    end
    return index;
  endfunction

endpackage
