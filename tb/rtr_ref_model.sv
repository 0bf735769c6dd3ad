`timescale 1ns/1ps

package rtr_ref_pkg;

  // port and route codes
  localparam int NUM_PORTS = 7;
  localparam int PORT_XP = 0;
  localparam int PORT_XM = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YM = 3;
  localparam int PORT_EP = 4;
  localparam int PORT_EM = 5;
  localparam int PORT_LC = 6;
  localparam int ROUTE_INVALID = 7;

  localparam int RESTART_HOLD = 16;
  localparam int BUFFER_ENTRIES = 64;
  localparam int LOCAL_DEPTH = 5;
  localparam int CREDIT_MAX = 63;
  localparam int COUNTER_MAX = 'hffff;

  function automatic string port_name(int port);
    case (port)
      PORT_XP: return "xp";
      PORT_XM: return "xm";
      PORT_YP: return "yp";
      PORT_YM: return "ym";
      PORT_EP: return "ep";
      PORT_EM: return "em";
      PORT_LC: return "lc";
      default: return "??";
    endcase
  endfunction

  function automatic int network_depth(int num_vcs);
    return BUFFER_ENTRIES / num_vcs;
  endfunction

  function automatic int input_depth(int port, int num_vcs);
    return (port == PORT_LC) ? LOCAL_DEPTH : network_depth(num_vcs);
  endfunction

  function automatic int opposite(int port);
    case (port)
      PORT_XP: return PORT_XM;
      PORT_XM: return PORT_XP;
      PORT_YP: return PORT_YM;
      PORT_YM: return PORT_YP;
      PORT_EP: return PORT_EM;
      PORT_EM: return PORT_EP;
      default: return PORT_LC;
    endcase
  endfunction

  // torus position of one router
  typedef struct {
    int x;
    int y;
    int size_x;
    int size_y;
  } place_t;

  function automatic place_t make_place(int x, int y, int size_x, int size_y);
    place_t here;
    here.x = x;
    here.y = y;
    here.size_x = size_x;
    here.size_y = size_y;
    return here;
  endfunction

  function automatic int modulo(int value, int size);
    int rest;
    rest = value % size;
    return (rest < 0) ? rest + size : rest;
  endfunction

  // dimension-order route at one router
  function automatic int route_at(place_t here, int dest_x, int dest_y);
    int plus;
    int minus;
    if (here.x != dest_x) begin
      plus = modulo(dest_x - here.x, here.size_x);
      minus = modulo(here.x - dest_x, here.size_x);
      if (plus <= minus)
        return (plus % 2 == 1) ? PORT_XP : PORT_EP;
      return (minus % 2 == 1) ? PORT_XM : PORT_EM;
    end
    if (here.y != dest_y) begin
      plus = modulo(dest_y - here.y, here.size_y);
      minus = modulo(here.y - dest_y, here.size_y);
      return (plus <= minus) ? PORT_YP : PORT_YM;
    end
    return PORT_LC;
  endfunction

  function automatic place_t neighbour(place_t here, int port);
    place_t there;
    there = here;
    case (port)
      PORT_XP: there.x = modulo(here.x + 1, here.size_x);
      PORT_XM: there.x = modulo(here.x - 1, here.size_x);
      PORT_EP: there.x = modulo(here.x + 2, here.size_x);
      PORT_EM: there.x = modulo(here.x - 2, here.size_x);
      PORT_YP: there.y = modulo(here.y + 1, here.size_y);
      PORT_YM: there.y = modulo(here.y - 1, here.size_y);
      default: ;
    endcase
    return there;
  endfunction

  // a hop wraps when the neighbour lies below in the + direction, above in the - direction
  function automatic bit hop_wraps(place_t here, int port);
    place_t there;
    there = neighbour(here, port);
    case (port)
      PORT_XP, PORT_EP: return there.x < here.x;
      PORT_XM, PORT_EM: return there.x > here.x;
      PORT_YP: return there.y < here.y;
      PORT_YM: return there.y > here.y;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit straight_pair(int in_port, int out_port);
    return (in_port == PORT_XM && out_port == PORT_EP) ||
           (in_port == PORT_EM && out_port == PORT_EP) ||
           (in_port == PORT_XP && out_port == PORT_EM) ||
           (in_port == PORT_EP && out_port == PORT_EM) ||
           (in_port == PORT_YM && out_port == PORT_YP) ||
           (in_port == PORT_YP && out_port == PORT_YM);
  endfunction

  // same ring, same direction: the dateline class is kept
  function automatic bit keeps_dateline(int in_port, int out_port);
    return (in_port == PORT_EM && out_port == PORT_EP) ||
           (in_port == PORT_EP && out_port == PORT_EM) ||
           (in_port == PORT_YM && out_port == PORT_YP) ||
           (in_port == PORT_YP && out_port == PORT_YM);
  endfunction

  // an express hop at a size of 2 or less would reach the router itself, and the two
  // wrap rules of the plan disagree there, so such hops are left out of the checks
  function automatic bit hop_defined(place_t here, int port);
    if (port == PORT_EP || port == PORT_EM)
      return here.size_x > 2;
    return 1'b1;
  endfunction

  typedef enum int {
    FATE_DELIVER,
    FATE_DROP_BAD,
    FATE_DROP_FULL,
    FATE_DISCARD
  } fate_e;

  typedef struct {
    fate_e fate;
    int out_port;
    int out_vc;
    int out_route;
    bit straight;
  } outcome_t;

  // what the router does with one arriving flit; a full VC is decided by the caller
  function automatic outcome_t predict(place_t here, int num_vcs, int in_port, int in_vc,
                                       int in_route, int dest_x, int dest_y);
    outcome_t result;
    int route;
    int traffic_class;
    int dateline;
    result.fate = FATE_DELIVER;
    result.out_port = 0;
    result.out_vc = 0;
    result.out_route = 0;
    result.straight = 1'b0;
    route = (in_port == PORT_LC) ? route_at(here, dest_x, dest_y) : in_route;
    if (route == ROUTE_INVALID || route == in_port || in_vc >= num_vcs) begin
      result.fate = FATE_DROP_BAD;
      return result;
    end
    result.out_port = route;
    result.straight = straight_pair(in_port, route);
    traffic_class = in_vc / 2;
    if (route == PORT_LC) begin
      result.out_vc = in_vc;
      result.out_route = 0;
      return result;
    end
    dateline = hop_wraps(here, route);
    if (keeps_dateline(in_port, route))
      dateline = dateline | (in_vc % 2);
    result.out_vc = 2 * traffic_class + dateline;
    result.out_route = route_at(neighbour(here, route), dest_x, dest_y);
    return result;
  endfunction

  // register map
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_COORD = 'h0001;
  localparam int ADDR_SIZE = 'h0002;
  localparam int ADDR_CONTROL = 'h0003;
  localparam int ADDR_LIMIT = 'h0040;
  localparam int ADDR_DROP_FULL = 'h0020;
  localparam int ADDR_DROP_BAD = 'h0028;
  localparam int ADDR_CREDIT_OVER = 'h0030;

  function automatic int addr_limit(int port, int vc);
    return ADDR_LIMIT + 8 * port + vc;
  endfunction

  function automatic int addr_drop_full(int port);
    return ADDR_DROP_FULL + port;
  endfunction

  function automatic int addr_drop_bad(int port);
    return ADDR_DROP_BAD + port;
  endfunction

  function automatic int addr_credit_over(int port);
    return ADDR_CREDIT_OVER + port;
  endfunction

  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_COORD,
    REG_SIZE,
    REG_CONTROL,
    REG_LIMIT,
    REG_DROP_FULL,
    REG_DROP_BAD,
    REG_CREDIT_OVER
  } reg_kind_e;

  // ring word
  localparam int STATUS_PENDING = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_BAD_ADDRESS = 3;

  typedef struct packed {
    logic [7:0] hop;
    logic write;
    logic [1:0] status;
    logic [4:0] zero;
    logic [15:0] address;
    logic [31:0] data;
  } ring_word_t;

  function automatic ring_word_t make_word(int hop, bit write, int address, logic [31:0] data);
    ring_word_t word;
    word.hop = hop[7:0];
    word.write = write;
    word.status = 2'd0;
    word.zero = 5'd0;
    word.address = address[15:0];
    word.data = data;
    return word;
  endfunction

  // registers as seen from the ring
  class rtr_reg_model;
    int num_vcs;
    logic [31:0] coord;
    logic [31:0] size;
    logic [31:0] control;
    logic [31:0] limit[NUM_PORTS][8];
    logic [31:0] drop_full[NUM_PORTS];
    logic [31:0] drop_bad[NUM_PORTS];
    logic [31:0] credit_over[NUM_PORTS];

    function new(int num_vcs);
      this.num_vcs = num_vcs;
      reset();
    endfunction

    function void reset();
      coord = 0;
      size = 0;
      control = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < 8; v++)
          limit[p][v] = CREDIT_MAX;
        drop_full[p] = 0;
        drop_bad[p] = 0;
        credit_over[p] = 0;
      end
    endfunction

    function reg_kind_e decode(int address, output int port, output int vc);
      port = 0;
      vc = 0;
      case (address)
        ADDR_ID: return REG_ID;
        ADDR_COORD: return REG_COORD;
        ADDR_SIZE: return REG_SIZE;
        ADDR_CONTROL: return REG_CONTROL;
        default: ;
      endcase
      for (int p = 0; p < NUM_PORTS; p++) begin
        port = p;
        for (int v = 0; v < num_vcs; v++) begin
          vc = v;
          if (address == addr_limit(p, v))
            return REG_LIMIT;
        end
        vc = 0;
        if (address == addr_drop_full(p))
          return REG_DROP_FULL;
        if (address == addr_drop_bad(p))
          return REG_DROP_BAD;
        if (address == addr_credit_over(p))
          return REG_CREDIT_OVER;
      end
      port = 0;
      return REG_NONE;
    endfunction

    function logic [31:0] id_value();
      return {8'd0, 8'(LOCAL_DEPTH), 8'(network_depth(num_vcs)), 8'(num_vcs)};
    endfunction

    function bit valid_address(int address);
      int port;
      int vc;
      return decode(address, port, vc) != REG_NONE;
    endfunction

    function logic [31:0] read(int address);
      int port;
      int vc;
      case (decode(address, port, vc))
        REG_ID: return id_value();
        REG_COORD: return coord;
        REG_SIZE: return size;
        REG_CONTROL: return control;
        REG_LIMIT: return limit[port][vc];
        REG_DROP_FULL: return drop_full[port];
        REG_DROP_BAD: return drop_bad[port];
        REG_CREDIT_OVER: return credit_over[port];
        default: return 0;
      endcase
    endfunction

    function void write(int address, logic [31:0] data);
      int port;
      int vc;
      case (decode(address, port, vc))
        REG_COORD: coord = data & 32'h3f3f;
        REG_SIZE: size = data & 32'h3f3f;
        REG_CONTROL: control = data & 32'h1;
        REG_LIMIT: limit[port][vc] = data & 32'h3f;
        REG_DROP_FULL: drop_full[port] = data & 32'hffff;
        REG_DROP_BAD: drop_bad[port] = data & 32'hffff;
        REG_CREDIT_OVER: credit_over[port] = data & 32'hffff;
        default: ;
      endcase
    endfunction

    function place_t place();
      return make_place(int'(coord[5:0]), int'(coord[13:8]),
                        int'(size[5:0]) + 1, int'(size[13:8]) + 1);
    endfunction

    function void count_drop_full(int port);
      if (drop_full[port] < COUNTER_MAX)
        drop_full[port]++;
    endfunction

    function void count_drop_bad(int port);
      if (drop_bad[port] < COUNTER_MAX)
        drop_bad[port]++;
    endfunction

    function void count_credit_over(int port);
      if (credit_over[port] < COUNTER_MAX)
        credit_over[port]++;
    endfunction
  endclass

  // flit layout used by the testbench: destination, tag, payload
  function automatic logic [255:0] make_flit(int dest_x, int dest_y, int tag, logic [255:0] payload);
    logic [255:0] flit;
    flit = payload;
    flit[5:0] = dest_x[5:0];
    flit[11:6] = dest_y[5:0];
    flit[43:12] = tag;
    return flit;
  endfunction

  function automatic int flit_tag(logic [255:0] flit);
    return int'(flit[43:12]);
  endfunction

  // xorshift generator, so that a run repeats in every simulator
  class rtr_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e3779b97f4a7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int bound);
      if (bound <= 1)
        return 0;
      return int'(next() % 64'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

endpackage
