// ----------------------------------------------------------------------------
// l2c_bank_tb.sv  --  Self-checking testbench of the cache bank
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Reference model
// ----------------------------------------------------------------------------

package l2c_bank_tb_model;

  // --------------------------------------------------------------------------
  // Codes and sizes
  // --------------------------------------------------------------------------

  localparam logic [1:0]  OP_READ         = 2'd0;
  localparam logic [1:0]  OP_WRITE        = 2'd1;
  localparam logic [1:0]  OP_INVALIDATE   = 2'd2;
  localparam logic [1:0]  OP_DOWNGRADE    = 2'd3;

  localparam logic [1:0]  ST_I            = 2'd0;
  localparam logic [1:0]  ST_S            = 2'd1;
  localparam logic [1:0]  ST_E            = 2'd2;
  localparam logic [1:0]  ST_M            = 2'd3;

  localparam int          SETS            = 64;
  localparam int          WAYS            = 8;
  localparam int          RAW             = 7;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_WAY_DISABLE = 12'h00C;
  localparam logic [11:0] REG_HIT_COUNT   = 12'h020;

  localparam real         PCLK_HALF_NS    = 2.5;
  localparam real         SAMPLE_LEAD_NS  = 0.05;
  localparam real         APB_DRIVE_NS    = 1.0;
  localparam real         APB_LEAD_NS     = 0.1;

  // Tag initialization ends, and req_ready and fill_ready are set, at this
  // edge after every core reset, counting the first edge that samples rst_n
  // high as edge 1
  localparam int          INIT_READY_EDGE = 65;

  localparam int          MAX_ERRORS      = 25;
  localparam int          RSP_DEPTH       = 8;

  // Read hit latency from acceptance to rsp_valid, and the length of the
  // back-to-back stream that measures the hit rate
  localparam int          HIT_LATENCY     = 7;
  localparam int          STREAM_HITS     = 1200;
  localparam real         LINE_BYTES      = 64.0;

  // Fills, WRITEs, and both together issue at most once every two cycles,
  // and each input queue takes two transfers ahead of issue
  localparam int          LINE_CYCLES     = 2;
  localparam int          QUEUE_ENTRIES   = 2;

  // Consecutive flush steps issue at most 33 cycles apart, and a flush of
  // k ways ends within 33 x 64k + 7 cycles of the write; the margin covers
  // the STATUS polls that observe it.
  localparam int          FLUSH_STEP_BOUND = 33;
  localparam int          FLUSH_MARGIN     = 80;

  // A waiting flush step takes priority over the queues after 16 cycles
  localparam int          PRIORITY_WAIT    = 16;
  localparam int          APB_WAIT_LIMIT  = 200;
  localparam real         WATCHDOG_CYCLES = 250000.0;

  // --------------------------------------------------------------------------
  // Transfer records
  // --------------------------------------------------------------------------

  typedef struct {
    logic [1:0]   op;
    logic [29:0]  addr;
    logic [511:0] wdata;
    logic [63:0]  be;
    bit           loose;
  } request_t;

  typedef struct {
    logic [29:0]  addr;
    logic [1:0]   state;
    logic [511:0] data;
  } fill_t;

  typedef struct {
    logic [1:0]   op;
    logic [29:0]  addr;
    bit           hit;
    logic [1:0]   state;
    bit           has_data;
    logic [511:0] data;
    longint       accept_cycle;
    int           wait_victim;
    bit           measure;
    bit           loose;
    longint       seen_cycle;
  } response_t;

  typedef struct {
    logic [29:0]  addr;
    bit           dirty;
    logic [511:0] data;
    int           id;
    int           stream;
    int           group;
    bit           loose;
    longint       seen_cycle;
  } victim_t;

  // Victim streams: evictions by requests, fills and their splits leave in
  // the order of acceptance, and flush steps in walk order between them.
  localparam int STREAM_OPS   = 0;
  localparam int STREAM_FLUSH = 1;

  typedef logic [29:0] address_list_t[$];

  localparam int EDGE_LINES = 14;

  // --------------------------------------------------------------------------
  // Cache model and scoreboard
  // --------------------------------------------------------------------------

  class cache_model;

    int     errors = 0;
    longint cycle  = 0;

    response_t rsp_expected[$];
    victim_t   victim_expected[$];
    int        victim_next_id    = 0;
    int        victim_next_group = 0;

    // Races whose order the ports do not show: victims are expected in no
    // order, and loose ones only by address, for the case to judge
    bit        unordered         = 1'b0;
    bit        loose_victims     = 1'b0;


    logic [22:0]  m_tag      [SETS][WAYS];
    logic [1:0]   m_state    [SETS][WAYS][2];
    bit           m_comp     [SETS][WAYS][2];
    logic [511:0] m_data     [SETS][WAYS][2];
    logic [6:0]   m_plru     [SETS];
    logic [7:0]   m_disable  = '0;
    int unsigned  m_count    [WAYS];
    int unsigned  m_snapshot [WAYS];
    int           lanes_seen = 0;


    function automatic void fail(string message);
      errors++;
      if (errors <= MAX_ERRORS)
        $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
      if (errors == MAX_ERRORS)
        $display("ERROR further errors are not printed");
    endfunction

    function automatic bit chance(int pct);
      return $urandom_range(99, 0) < pct;
    endfunction

    // --------------------------------------------------------------------------
    // Compression fit (base-delta and zero, first encoding that fits)
    // --------------------------------------------------------------------------

    function automatic bit fits_signed64(logic [63:0] value, int bits);
      logic [63:0] extended;
      extended = $unsigned($signed(value << (64 - bits)) >>> (64 - bits));
      return extended == value;
    endfunction

    function automatic bit fits_signed32(logic [31:0] value, int bits);
      logic [31:0] extended;
      extended = $unsigned($signed(value << (32 - bits)) >>> (32 - bits));
      return extended == value;
    endfunction

    function automatic int line_code(logic [511:0] line);
      logic [63:0] e [8];
      logic [31:0] f [16];
      bit          ok;
      for (int j = 0; j < 8; j++)
        e[j] = line[64*j +: 64];
      for (int j = 0; j < 16; j++)
        f[j] = line[32*j +: 32];
      if (line == '0)
        return 0;
      ok = 1'b1;
      for (int j = 0; j < 8; j++)
        if (e[j] != e[0])
          ok = 1'b0;
      if (ok)
        return 1;
      ok = 1'b1;
      for (int j = 0; j < 8; j++)
        if (!fits_signed64(e[j] - e[0], 8) && !fits_signed64(e[j], 8))
          ok = 1'b0;
      if (ok)
        return 2;
      ok = 1'b1;
      for (int j = 0; j < 16; j++)
        if (!fits_signed32(f[j] - f[0], 8) && !fits_signed32(f[j], 8))
          ok = 1'b0;
      if (ok)
        return 4;
      ok = 1'b1;
      for (int j = 0; j < 8; j++)
        if (!fits_signed64(e[j] - e[0], 16) && !fits_signed64(e[j], 16))
          ok = 1'b0;
      if (ok)
        return 3;
      return RAW;
    endfunction

    function automatic bit line_fits(logic [511:0] line);
      return line_code(line) != RAW;
    endfunction

    // --------------------------------------------------------------------------
    // Pseudo-LRU tree
    // --------------------------------------------------------------------------

    // Bit 0 is the root, bits 1 and 2 the halves, bits 3 to 6 the way pairs.
    // A node bit of 1 makes the upper side the least recently used one.
    function automatic logic [6:0] plru_touched(logic [6:0] tree, int way);
      logic [2:0] w;
      w = way[2:0];
      tree[0]            = ~w[2];
      tree[1 + w[2]]     = ~w[1];
      tree[3 + w[2:1]]   = ~w[0];
      return tree;
    endfunction

    function automatic int plru_pick(logic [6:0] tree, logic [7:0] mask);
      int  base;
      bit  side;
      side = tree[0];
      if (mask[4*side +: 4] == '0)
        side = ~side;
      base = 4 * side;
      side = tree[1 + base/4];
      if (mask[base + 2*side +: 2] == '0)
        side = ~side;
      base = base + 2 * side;
      side = tree[3 + base/2];
      if (!mask[base + side])
        side = ~side;
      return base + side;
    endfunction

    // --------------------------------------------------------------------------
    // Model queries
    // --------------------------------------------------------------------------

    function automatic logic [29:0] line_address(int tag, int set, int sub);
      logic [22:0] t;
      logic [5:0]  s;
      t = tag[22:0];
      s = set[5:0];
      return {t, s, sub[0]};
    endfunction

    function automatic logic [29:0] way_line(int set, int way, int sub);
      return {m_tag[set][way], set[5:0], sub[0]};
    endfunction

    function automatic int m_find(logic [29:0] addr);
      int s;
      int u;
      s = addr[6:1];
      u = addr[0];
      for (int w = 0; w < WAYS; w++)
        if (m_state[s][w][u] != ST_I && m_tag[s][w] == addr[29:7])
          return w;
      return -1;
    endfunction

    function automatic bit m_empty(int set, int way);
      return m_state[set][way][0] == ST_I && m_state[set][way][1] == ST_I;
    endfunction

    function automatic logic [7:0] m_enabled();
      return ~m_disable;
    endfunction

    function automatic int m_choose(int set, logic [7:0] mask);
      for (int w = 0; w < WAYS; w++)
        if (mask[w] && m_empty(set, w))
          return w;
      return plru_pick(m_plru[set], mask);
    endfunction

    function automatic int m_lines_in(int set);
      int n;
      n = 0;
      for (int w = 0; w < WAYS; w++)
        for (int u = 0; u < 2; u++)
          if (m_state[set][w][u] != ST_I)
            n++;
      return n;
    endfunction

    // --------------------------------------------------------------------------
    // Model updates
    // --------------------------------------------------------------------------

    function automatic void m_reset();
      for (int s = 0; s < SETS; s++) begin
        m_plru[s] = '0;
        for (int w = 0; w < WAYS; w++) begin
          m_tag[s][w] = '0;
          for (int u = 0; u < 2; u++) begin
            m_state[s][w][u] = ST_I;
            m_comp[s][w][u]  = 1'b0;
            m_data[s][w][u]  = '0;
          end
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        m_count[w]    = 0;
        m_snapshot[w] = 0;
      end
      m_disable = '0;
    endfunction

    function automatic void expect_victim(logic [29:0] addr, bit dirty, logic [511:0] data, int stream, int group);
      victim_t v;
      v.addr   = addr;
      v.dirty  = dirty;
      v.data   = data;
      v.id     = victim_next_id;
      v.stream = unordered ? 1000 + victim_next_id : stream;
      v.group  = group;
      v.loose  = loose_victims;
      v.seen_cycle = -1;
      victim_next_id++;
      victim_expected.push_back(v);
    endfunction

    function automatic void m_evict_way(int set, int way, int stream);
      int group;
      group = victim_next_group;
      victim_next_group++;
      for (int u = 0; u < 2; u++)
        if (m_state[set][way][u] != ST_I) begin
          expect_victim(way_line(set, way, u), m_state[set][way][u] == ST_M, m_data[set][way][u], stream, group);
          m_state[set][way][u] = ST_I;
          m_comp[set][way][u]  = 1'b0;
        end
    endfunction

    // The grown line stays uncompressed in its way, and its partner moves,
    // still compressed, to a target way, or leaves as a victim.
    function automatic void m_split(int set, int way, int sub);
      int          partner;
      int          target;
      logic [7:0]  mask;
      logic [1:0]  partner_state;
      logic [511:0] partner_data;
      partner       = 1 - sub;
      partner_state = m_state[set][way][partner];
      partner_data  = m_data[set][way][partner];
      m_comp[set][way][sub]      = 1'b0;
      m_state[set][way][partner] = ST_I;
      m_comp[set][way][partner]  = 1'b0;
      mask = m_enabled();
      mask[way] = 1'b0;
      if (mask == '0) begin
        expect_victim(way_line(set, way, partner), partner_state == ST_M, partner_data, STREAM_OPS, victim_next_group);
        victim_next_group++;
        return;
      end
      target = m_choose(set, mask);
      m_evict_way(set, target, STREAM_OPS);
      m_tag[set][target]            = m_tag[set][way];
      m_state[set][target][partner] = partner_state;
      m_comp[set][target][partner]  = 1'b1;
      m_data[set][target][partner]  = partner_data;
      m_plru[set] = plru_touched(m_plru[set], target);
    endfunction

    function automatic void m_fill(fill_t f);
      int          s;
      int          u;
      int          w;
      int          v;
      bit          fits;
      logic [1:0]  st;
      s    = f.addr[6:1];
      u    = f.addr[0];
      st   = (f.state == ST_I) ? ST_S : f.state;
      fits = line_fits(f.data);
      w    = m_find(f.addr);

      // in place
      if (w >= 0) begin
        m_state[s][w][u] = st;
        m_data[s][w][u]  = f.data;
        m_plru[s] = plru_touched(m_plru[s], w);
        if (fits)
          m_comp[s][w][u] = 1'b1;
        else if (m_state[s][w][1-u] != ST_I)
          m_split(s, w, u);
        else
          m_comp[s][w][u] = 1'b0;
        return;
      end

      // pair with a compressed partner in an enabled way
      if (fits)
        for (int p = 0; p < WAYS; p++)
          if (m_enabled()[p] && m_tag[s][p] == f.addr[29:7] && m_state[s][p][1-u] != ST_I && m_comp[s][p][1-u]) begin
            m_state[s][p][u] = st;
            m_comp[s][p][u]  = 1'b1;
            m_data[s][p][u]  = f.data;
            m_plru[s] = plru_touched(m_plru[s], p);
            return;
          end

      // allocate
      v = m_choose(s, m_enabled());
      m_evict_way(s, v, STREAM_OPS);
      m_tag[s][v]      = f.addr[29:7];
      m_state[s][v][u] = st;
      m_comp[s][v][u]  = fits;
      m_data[s][v][u]  = f.data;
      m_plru[s] = plru_touched(m_plru[s], v);
    endfunction

    function automatic response_t m_request(request_t r);
      response_t   e;
      int          s;
      int          u;
      int          w;
      logic [1:0]  old;
      logic [511:0] merged;
      s = r.addr[6:1];
      u = r.addr[0];
      w = m_find(r.addr);
      old = (w >= 0) ? m_state[s][w][u] : ST_I;
      e.op       = r.op;
      e.addr     = r.addr;
      e.hit      = 1'b0;
      e.state    = old;
      e.has_data = 1'b0;
      e.data     = '0;
      e.loose    = 1'b0;
      e.seen_cycle = -1;
      case (r.op)
        OP_READ: begin
          if (w >= 0) begin
            e.hit      = 1'b1;
            e.has_data = 1'b1;
            e.data     = m_data[s][w][u];
            m_plru[s]  = plru_touched(m_plru[s], w);
            m_count[w]++;
          end
        end
        OP_WRITE: begin
          if (w >= 0 && (old == ST_E || old == ST_M)) begin
            e.hit  = 1'b1;
            merged = m_data[s][w][u];
            for (int i = 0; i < 64; i++)
              if (r.be[i])
                merged[8*i +: 8] = r.wdata[8*i +: 8];
            m_data[s][w][u]  = merged;
            m_state[s][w][u] = ST_M;
            m_plru[s] = plru_touched(m_plru[s], w);
            m_count[w]++;
            if (line_fits(merged))
              m_comp[s][w][u] = 1'b1;
            else if (m_state[s][w][1-u] != ST_I)
              m_split(s, w, u);
            else
              m_comp[s][w][u] = 1'b0;
          end
        end
        OP_INVALIDATE: begin
          if (w >= 0) begin
            e.hit = 1'b1;
            if (old == ST_M) begin
              e.has_data = 1'b1;
              e.data     = m_data[s][w][u];
            end
            m_state[s][w][u] = ST_I;
            m_comp[s][w][u]  = 1'b0;
          end
        end
        default: begin
          if (w >= 0) begin
            e.hit = 1'b1;
            if (old == ST_M) begin
              e.has_data = 1'b1;
              e.data     = m_data[s][w][u];
            end
            m_state[s][w][u] = ST_S;
          end
        end
      endcase
      return e;
    endfunction

    // Evicts every valid line of the newly disabled ways in walk order.
    function automatic void m_flush(logic [7:0] ways);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (ways[w] && !m_empty(s, w))
            m_evict_way(s, w, STREAM_FLUSH);
    endfunction

    function automatic void m_take_snapshot();
      for (int w = 0; w < WAYS; w++) begin
        m_snapshot[w] = m_count[w];
        m_count[w]    = 0;
      end
    endfunction

    function automatic int find_victim(logic [29:0] addr);
      for (int i = 0; i < victim_expected.size(); i++)
        if (victim_expected[i].addr == addr)
          return i;
      return -1;
    endfunction

    function automatic bit victim_pending(int id);
      foreach (victim_expected[i])
        if (victim_expected[i].id == id)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic logic [31:0] id_value(int lanes);
      logic [3:0] l;
      l = lanes[3:0];
      return {4'h0, l, 8'd64, 8'd64, 8'd8};
    endfunction

    // Expected read value of a register, from the model
    function automatic bit reg_expected(logic [11:0] addr, output logic [31:0] value);
      value = '0;
      if (addr == REG_ID)
        value = id_value(lanes_seen);
      else if (addr == REG_CTRL || addr == REG_STATUS)
        value = '0;
      else if (addr == REG_WAY_DISABLE)
        value = {24'h0, m_disable};
      else if (addr >= REG_HIT_COUNT && addr <= REG_HIT_COUNT + 12'h01C && addr[1:0] == 2'b00)
        value = m_snapshot[(addr - REG_HIT_COUNT) >> 2];
      else
        return 1'b1;
      return 1'b0;
    endfunction

    function automatic void lines_of_set(int set, ref address_list_t list);
      for (int w = 0; w < WAYS; w++)
        for (int u = 0; u < 2; u++)
          if (m_state[set][w][u] != ST_I)
            list.push_back(way_line(set, w, u));
    endfunction

    // The way that a split from this way would target, from the model
    function automatic int split_target(int set, int way);
      logic [7:0] mask;
      logic [6:0] tree;
      mask = m_enabled();
      mask[way] = 1'b0;
      if (mask == '0)
        return -1;
      for (int w = 0; w < WAYS; w++)
        if (mask[w] && m_empty(set, w))
          return w;
      tree = plru_touched(m_plru[set], way);
      return plru_pick(tree, mask);
    endfunction

    // --------------------------------------------------------------------------
    // Line data
    // --------------------------------------------------------------------------

    function automatic logic [63:0] random64();
      return {$urandom(), $urandom()};
    endfunction

    function automatic logic [511:0] random_line();
      logic [511:0] line;
      for (int j = 0; j < 16; j++)
        line[32*j +: 32] = $urandom();
      return line;
    endfunction

    function automatic logic [63:0] sext64(int value);
      return 64'($signed(value));
    endfunction

    function automatic logic [31:0] sext32(int value);
      return 32'($signed(value));
    endfunction

    function automatic int small_signed(int bits);
      return $signed($urandom_range((1 << bits) - 1, 0)) - (1 << (bits - 1));
    endfunction

    // A random line whose first fitting encoding is the given code
    function automatic logic [511:0] make_line(int code);
      logic [511:0] line;
      logic [63:0]  base;
      logic [31:0]  base32;
      for (int tries = 0; tries < 200; tries++) begin
        line = random_line();
        base = random64();
        base32 = $urandom();
        case (code)
          0: line = '0;
          1: for (int j = 0; j < 8; j++)
               line[64*j +: 64] = base;
          2: for (int j = 0; j < 8; j++)
               line[64*j +: 64] = (j > 0 && chance(25)) ? sext64(small_signed(8)) : base + sext64(small_signed(8));
          4: for (int j = 0; j < 16; j++)
               line[32*j +: 32] = (j > 0 && chance(25)) ? sext32(small_signed(8)) : base32 + sext32(small_signed(8));
          3: for (int j = 0; j < 8; j++)
               line[64*j +: 64] = (j > 0 && chance(25)) ? sext64(small_signed(16)) : base + sext64(small_signed(16));
          default: ;
        endcase
        if (code == 2 || code == 3)
          line[63:0] = base;
        if (code == 4)
          line[31:0] = base32;
        if (line_code(line) == code)
          return line;
      end
      fail($sformatf("bench could not make a line of code %0d", code));
      return line;
    endfunction

    function automatic logic [511:0] compressible_line();
      int codes [5] = '{0, 1, 2, 4, 3};
      return make_line(codes[$urandom_range(4, 0)]);
    endfunction

    function automatic logic [511:0] any_line();
      return chance(60) ? compressible_line() : make_line(RAW);
    endfunction

    // Lines at the edges of each encoding, with the code they must take
    function automatic logic [511:0] edge_line(int k, output int code);
      logic [511:0] line;
      logic [63:0]  b;
      logic [31:0]  f0;
      b  = 64'h0123_4567_89AB_CDEF;
      f0 = 32'h8000_0010;
      line = '0;
      code = RAW;
      case (k)
        0: begin
          code = 1;
          for (int j = 0; j < 8; j++)
            line[64*j +: 64] = 64'h8000_0000_0000_0000;
        end
        1: begin
          code = 2;
          line[63:0]    = b;
          line[127:64]  = b + 64'd127;
          line[191:128] = b - 64'd128;
          line[255:192] = 64'h0000_0000_0000_007F;
          line[319:256] = 64'hFFFF_FFFF_FFFF_FF80;
          line[383:320] = b;
          line[447:384] = b + 64'd1;
          line[511:448] = b - 64'd1;
        end
        2: begin
          code = 3;
          line[63:0]    = b;
          line[127:64]  = b + 64'd128;
          line[191:128] = b - 64'd128;
          line[255:192] = 64'h0000_0000_0000_007F;
          line[319:256] = 64'hFFFF_FFFF_FFFF_FF80;
          line[383:320] = b;
          line[447:384] = b + 64'd1;
          line[511:448] = b - 64'd1;
        end
        3: begin
          code = 3;
          line[63:0]    = b;
          line[127:64]  = b + 64'd32767;
          line[191:128] = b - 64'd32768;
          line[255:192] = 64'h0000_0000_0000_7FFF;
          line[319:256] = 64'hFFFF_FFFF_FFFF_8000;
          line[383:320] = b + 64'd200;
          line[447:384] = b;
          line[511:448] = 64'h0;
        end
        4: begin
          code = RAW;
          line[63:0]    = b;
          line[127:64]  = b + 64'd32768;
          line[191:128] = b - 64'd32768;
          line[255:192] = 64'h0000_0000_0000_7FFF;
          line[319:256] = b;
          line[383:320] = b;
          line[447:384] = b;
          line[511:448] = b;
        end
        5: begin
          code = RAW;
          line[63:0]    = b;
          line[127:64]  = 64'h0000_0000_0000_8000;
          for (int j = 2; j < 8; j++)
            line[64*j +: 64] = b + 64'(j);
        end
        6: begin
          // the delta wraps across the signed boundary of the element
          code = 2;
          line[63:0] = 64'h7FFF_FFFF_FFFF_FFF0;
          for (int j = 1; j < 8; j++)
            line[64*j +: 64] = 64'h8000_0000_0000_0005 + 64'(j);
        end
        7: begin
          code = 4;
          for (int j = 0; j < 16; j++)
            line[32*j +: 32] = f0 + sext32((j % 2 == 1) ? -(j * 7) : j * 5);
          line[32*15 +: 32] = f0 + 32'd127;
          line[32*14 +: 32] = f0 - 32'd128;
          line[32*13 +: 32] = 32'h0000_007F;
        end
        8: begin
          code = RAW;
          for (int j = 0; j < 16; j++)
            line[32*j +: 32] = f0 + sext32((j % 2 == 1) ? -(j * 7) : j * 5);
          line[32*14 +: 32] = f0 + 32'd128;
        end
        9: begin
          code = 4;
          line[31:0] = 32'h7FFF_FFF0;
          for (int j = 1; j < 16; j++)
            line[32*j +: 32] = 32'h8000_0005 + 32'(j);
          line[32*7 +: 32] = 32'hFFFF_FF80;
        end
        10: begin
          // one set byte in the last element fits no encoding
          code = RAW;
          line[511:504] = 8'h01;
        end
        11: begin
          code = 2;
          for (int j = 1; j < 8; j++)
            line[64*j +: 64] = sext64((j % 2 == 1) ? -128 + j : 127 - j);
        end
        12: begin
          code = 0;
        end
        13: begin
          code = 1;
          for (int j = 0; j < 8; j++)
            line[64*j +: 64] = 64'h0000_0000_0000_0001;
        end
        default: ;
      endcase
      return line;
    endfunction

  endclass

endpackage

module l2c_bank_tb;

  import l2c_bank_tb_model::*;

  cache_model model = new();

  // --------------------------------------------------------------------------
  // Ports of the bank
  // --------------------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         req_valid    = 1'b0;
  wire          req_ready;
  logic [1:0]   req_op       = '0;
  logic [29:0]  req_addr     = '0;
  logic [511:0] req_wdata    = '0;
  logic [63:0]  req_be       = '0;
  wire          rsp_valid;
  logic         rsp_ready    = 1'b0;
  wire          rsp_hit;
  wire  [1:0]   rsp_state;
  wire  [511:0] rsp_data;
  logic         fill_valid   = 1'b0;
  wire          fill_ready;
  logic [29:0]  fill_addr    = '0;
  logic [1:0]   fill_state   = '0;
  logic [511:0] fill_data    = '0;
  wire          victim_valid;
  logic         victim_ready = 1'b0;
  wire  [29:0]  victim_addr;
  wire          victim_dirty;
  wire  [511:0] victim_data;
  logic         pclk         = 1'b0;
  logic         presetn      = 1'b0;
  logic         psel         = 1'b0;
  logic         penable      = 1'b0;
  logic         pwrite       = 1'b0;
  logic [11:0]  paddr        = '0;
  logic [31:0]  pwdata       = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;
  wire  [15:0]  scan_out;

  l2c_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_op       (req_op),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_be       (req_be),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_hit      (rsp_hit),
    .rsp_state    (rsp_state),
    .rsp_data     (rsp_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_state   (fill_state),
    .fill_data    (fill_data),
    .victim_valid (victim_valid),
    .victim_ready (victim_ready),
    .victim_addr  (victim_addr),
    .victim_dirty (victim_dirty),
    .victim_data  (victim_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run options and clocks
  // --------------------------------------------------------------------------

  string        test_name    = "workload";
  int           seed         = 1;
  real          period_ns    = 0.937;
  real          clk_high_ns  = 0.468;
  real          clk_low_ns   = 0.469;
  bit           clocks_on    = 1'b0;

  initial begin : clock_core
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    clocks_on   = 1'b1;
    #(0.3);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // pclk is asynchronous to clk, so it starts at an unrelated offset
  initial begin : clock_apb
    #(1.77);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  longint cycle = 0;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  request_t  req_q[$];
  fill_t     fill_q[$];

  // Observed transfers of loose expectations, and the victim log
  bit        loose_requests = 1'b0;
  bit        log_victims    = 1'b0;
  response_t rsp_observed[$];
  victim_t   victim_observed[$];
  victim_t   victim_log[$];

  // --------------------------------------------------------------------------
  // Port drivers and monitor
  // --------------------------------------------------------------------------

  // Bench driving policy. rsp_ready and victim_ready follow time and chance
  // alone, never an output of the bank, as the integration rules require.
  bit     core_reset_request = 1'b1;
  int     rsp_ready_pct      = 100;
  int     victim_ready_pct   = 100;
  bit     rsp_hold_low       = 1'b0;
  bit     victim_hold_low    = 1'b0;
  int     req_gap_pct        = 0;
  int     fill_gap_pct       = 0;
  bit     req_shown          = 1'b0;
  bit     fill_shown         = 1'b0;

  // Port order of an ordered stream. While it holds entries, only the port
  // at its head shows a transfer.
  typedef enum bit {PORT_REQUEST, PORT_FILL} port_t;
  port_t  port_order[$];

  // Monitor state
  bit     core_acted         = 1'b0;
  bit     in_reset           = 1'b0;
  bit     rst_last           = 1'b0;
  int     since_release      = 0;
  bit     head_seen          = 1'b0;
  int     reset_count        = 0;
  longint last_request_cycle = -1;
  longint last_fill_cycle    = -1;
  int     victim_count       = 0;
  int     response_count     = 0;

  // Measurement windows
  bit     measure_hits       = 1'b0;
  int     latency_min        = 0;
  int     latency_max        = 0;
  int     latency_count      = 0;
  longint window_first       = -1;
  longint window_last        = -1;
  int     window_count       = 0;
  bit     rate_fills         = 1'b0;
  bit     rate_requests      = 1'b0;
  longint rate_accepted[$];
  port_t  rate_ports[$];
  int     outstanding_max    = 0;

  event   sampled;

  function automatic bit chance(int pct);
    return $urandom_range(99, 0) < pct;
  endfunction

  function automatic bit port_turn(port_t port);
    return port_order.size() == 0 || port_order[0] == port;
  endfunction

  task automatic drive_ports();
    rst_n = ~core_reset_request;

    if (!req_shown && req_q.size() > 0 && port_turn(PORT_REQUEST) && !chance(req_gap_pct))
      req_shown = 1'b1;
    req_valid = req_shown;
    if (req_shown) begin
      req_op    = req_q[0].op;
      req_addr  = req_q[0].addr;
      req_wdata = req_q[0].wdata;
      req_be    = req_q[0].be;
    end

    if (!fill_shown && fill_q.size() > 0 && port_turn(PORT_FILL) && !chance(fill_gap_pct))
      fill_shown = 1'b1;
    fill_valid = fill_shown;
    if (fill_shown) begin
      fill_addr  = fill_q[0].addr;
      fill_state = fill_q[0].state;
      fill_data  = fill_q[0].data;
    end

    rsp_ready    = !rsp_hold_low && chance(rsp_ready_pct);
    victim_ready = !victim_hold_low && chance(victim_ready_pct);
  endtask

  function automatic void check_victim();
    int      i;
    victim_t v;
    victim_count++;
    if ($isunknown({victim_addr, victim_dirty})) begin
      fail($sformatf("victim address or dirty flag unknown: %h %b", victim_addr, victim_dirty));
      return;
    end
    i = model.find_victim(victim_addr);
    if (i < 0) begin
      fail($sformatf("unexpected victim %h dirty %0d", victim_addr, victim_dirty));
      return;
    end
    v = model.victim_expected[i];
    v.seen_cycle = cycle;
    if (log_victims)
      victim_log.push_back(v);
    if (v.loose) begin
      v.dirty = victim_dirty;
      v.data  = victim_data;
      victim_observed.push_back(v);
    end else begin
      if (victim_dirty !== v.dirty)
        fail($sformatf("victim %h dirty %0d, expected %0d", victim_addr, victim_dirty, v.dirty));
      if (victim_data !== v.data)
        fail($sformatf("victim %h data\n  got      %h\n  expected %h", victim_addr, victim_data, v.data));
    end
    for (int j = 0; j < i; j++)
      if (model.victim_expected[j].stream == v.stream && model.victim_expected[j].group < v.group)
        fail($sformatf("victim %h overtook the earlier victim %h", victim_addr, model.victim_expected[j].addr));
    model.victim_expected.delete(i);
  endfunction

  function automatic void check_response();
    response_t e;
    response_count++;
    if (model.rsp_expected.size() == 0) begin
      fail($sformatf("response with no request outstanding (hit %b state %0d)", rsp_hit, rsp_state));
      return;
    end
    e = model.rsp_expected.pop_front();
    head_seen = 1'b0;
    if (e.loose) begin
      e.hit        = rsp_hit;
      e.state      = rsp_state;
      e.data       = rsp_data;
      e.seen_cycle = cycle;
      rsp_observed.push_back(e);
    end else if (rsp_hit !== e.hit || rsp_state !== e.state)
      fail($sformatf("op %0d addr %h: rsp_hit %b rsp_state %0d, expected hit %0d state %0d",
                     e.op, e.addr, rsp_hit, rsp_state, e.hit, e.state));
    else if (e.has_data && rsp_data !== e.data)
      fail($sformatf("op %0d addr %h: rsp_data\n  got      %h\n  expected %h", e.op, e.addr, rsp_data, e.data));
    if (e.wait_victim >= 0 && model.victim_pending(e.wait_victim))
      fail($sformatf("op %0d addr %h answered while its line was still waiting in the victim queue", e.op, e.addr));
    if (e.measure) begin
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
      window_count++;
    end
  endfunction

  function automatic void accept_request();
    request_t  r;
    response_t e;
    int        i;
    r = req_q.pop_front();
    req_shown = 1'b0;
    last_request_cycle = cycle;
    e = model.m_request(r);
    e.accept_cycle = cycle;
    e.measure      = measure_hits;
    e.wait_victim  = -1;
    for (i = model.victim_expected.size() - 1; i >= 0; i--)
      if (model.victim_expected[i].addr == r.addr)
        break;
    if (i >= 0)
      e.wait_victim = model.victim_expected[i].id;
    if (r.loose) begin
      e.loose       = 1'b1;
      e.wait_victim = -1;
    end
    model.rsp_expected.push_back(e);
    if (model.rsp_expected.size() > outstanding_max)
      outstanding_max = model.rsp_expected.size();
    if (port_order.size() > 0)
      void'(port_order.pop_front());
    if (rate_requests) begin
      rate_accepted.push_back(cycle);
      rate_ports.push_back(PORT_REQUEST);
    end
  endfunction

  function automatic void accept_fill();
    fill_t f;
    f = fill_q.pop_front();
    fill_shown = 1'b0;
    last_fill_cycle = cycle;
    model.m_fill(f);
    if (port_order.size() > 0)
      void'(port_order.pop_front());
    if (rate_fills) begin
      rate_accepted.push_back(cycle);
      rate_ports.push_back(PORT_FILL);
    end
  endfunction

  // Outputs are sampled just before the rising edge, so they show the state
  // left by the previous edge, and the handshakes seen here complete at the
  // coming edge.
  task automatic sample_ports();
    int latency;
    cycle++;
    model.cycle = cycle;

    if (core_acted) begin
      if (rst_last)
        since_release++;
      else
        since_release = 0;
      if ($isunknown({req_ready, fill_ready, rsp_valid, victim_valid}))
        fail($sformatf("handshake output unknown: req_ready %b fill_ready %b rsp_valid %b victim_valid %b",
                       req_ready, fill_ready, rsp_valid, victim_valid));
      if (!rst_last && (req_ready !== 1'b0 || fill_ready !== 1'b0 || rsp_valid !== 1'b0 || victim_valid !== 1'b0))
        fail($sformatf("req_ready %b fill_ready %b rsp_valid %b victim_valid %b after an edge that sampled rst_n low",
                       req_ready, fill_ready, rsp_valid, victim_valid));
      if (rst_last && since_release < INIT_READY_EDGE && (req_ready !== 1'b0 || fill_ready !== 1'b0))
        fail($sformatf("req_ready %b fill_ready %b after edge %0d of tag initialization, before the walk ends at edge %0d",
                       req_ready, fill_ready, since_release, INIT_READY_EDGE));
      if (rst_last && since_release == INIT_READY_EDGE && (req_ready !== 1'b1 || fill_ready !== 1'b1))
        fail($sformatf("req_ready %b fill_ready %b after edge %0d, where tag initialization ends",
                       req_ready, fill_ready, INIT_READY_EDGE));
    end

    if (!rst_n) begin
      if (!in_reset && core_acted) begin
        if (victim_valid === 1'b1 && victim_ready)
          check_victim();
        if (rsp_valid === 1'b1 && rsp_ready)
          check_response();
      end
      if (!in_reset) begin
        reset_count++;
        model.m_reset();
        model.rsp_expected.delete();
        model.victim_expected.delete();
        head_seen = 1'b0;
      end
      in_reset = 1'b1;
    end else if (core_acted) begin
      in_reset = 1'b0;

      if (rsp_valid === 1'b1 && !head_seen && model.rsp_expected.size() > 0) begin
        head_seen = 1'b1;
        if (model.rsp_expected[0].measure) begin
          latency = int'(cycle - model.rsp_expected[0].accept_cycle);
          if (latency_count == 0 || latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          latency_count++;
        end
      end

      if (victim_valid === 1'b1 && victim_ready)
        check_victim();
      if (rsp_valid === 1'b1 && rsp_ready)
        check_response();
      if (fill_shown && fill_ready === 1'b1)
        accept_fill();
      if (req_shown && req_ready === 1'b1)
        accept_request();
    end

    if (!rst_n)
      core_acted = 1'b1;
    rst_last = rst_n;
  endtask

  initial begin : port_engine
    model.m_reset();
    wait (clocks_on);
    forever begin
      @(negedge clk);
      drive_ports();
      #(clk_low_ns - SAMPLE_LEAD_NS);
      sample_ports();
      -> sampled;
    end
  end

  // --------------------------------------------------------------------------
  // APB master and monitor
  // --------------------------------------------------------------------------

  bit     apb_reset_request = 1'b1;
  bit     apb_acted         = 1'b0;
  bit     presetn_last      = 1'b0;
  realtime apb_free_time    = -1.0;
  int     apb_wait_states   = 0;

  initial begin : apb_monitor
    forever begin
      @(negedge pclk);
      #(PCLK_HALF_NS - APB_LEAD_NS);
      if (apb_acted) begin
        if ($isunknown(pready))
          fail("pready unknown");
        if (!presetn_last && pready !== 1'b0)
          fail("pready high in APB reset");
      end
      if (!presetn)
        apb_acted = 1'b1;
      presetn_last = presetn;
    end
  end

  // presetn follows the request at the next pclk edge, away from the edge
  initial begin : apb_reset_driver
    forever begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
      presetn = ~apb_reset_request;
    end
  end

  // One APB3 transfer. Inputs change 1 ns after a pclk edge and pready is
  // sampled just before the edge. Returns done = 0 if presetn cut it short.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output bit done);
    int waited;
    done  = 1'b0;
    rdata = '0;
    err   = 1'b0;
    if ($realtime != apb_free_time) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    penable = 1'b1;
    waited  = 0;
    forever begin
      #(2.0 * PCLK_HALF_NS - APB_DRIVE_NS - APB_LEAD_NS);
      if (apb_reset_request || !presetn)
        break;
      if (pready === 1'b1) begin
        rdata = prdata;
        err   = pslverr;
        done  = 1'b1;
        apb_wait_states = waited;
        if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
          fail($sformatf("APB %s %h completed with unknown prdata %h or pslverr %b",
                         write ? "write" : "read", addr, prdata, pslverr));
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s %h never completed", write ? "write" : "read", addr));
        break;
      end
      #(APB_LEAD_NS + APB_DRIVE_NS);
    end
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel    = 1'b0;
    penable = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value, output logic err);
    bit done;
    apb_access(1'b0, addr, '0, value, err, done);
    if (!done)
      fail($sformatf("APB read %h cut short", addr));
  endtask

  // STATUS and other values that the model does not hold are passed in
  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, bit expected_err);
    logic [31:0] value;
    logic        err;
    reg_read(addr, value, err);
    if (err !== expected_err)
      fail($sformatf("APB read %h: pslverr %b, expected %0d", addr, err, expected_err));
    else if (!expected_err && value !== expected)
      fail($sformatf("APB read %h: %h, expected %h", addr, value, expected));
  endtask

  task automatic reg_check_model(logic [11:0] addr);
    logic [31:0] expected;
    bit          expected_err;
    if (addr == REG_ID && model.lanes_seen == 0)
      check_id();
    else begin
      expected_err = model.reg_expected(addr, expected);
      reg_check(addr, expected, expected_err);
    end
  endtask

  task automatic check_id();
    logic [31:0] value;
    logic        err;
    reg_read(REG_ID, value, err);
    if (err !== 1'b0)
      fail("ID read completed with pslverr");
    if (model.lanes_seen == 0 && (value[27:24] == 4'd4 || value[27:24] == 4'd8)) begin
      model.lanes_seen = value[27:24];
      $display("INFO ID %h, COMP_LANES %0d", value, model.lanes_seen);
    end
    if (value !== model.id_value(model.lanes_seen))
      fail($sformatf("ID %h, expected ways 8, sets 64, line 64 and COMP_LANES 4 or 8", value));
  endtask

  // The model follows a write when it starts, because the walk that a
  // WAY_DISABLE write begins can send victims before pready returns.
  // Callers keep the request and fill ports idle across such a write.
  task automatic reg_write(logic [11:0] addr, logic [31:0] value, bit expected_err);
    logic [31:0] unused;
    logic        err;
    bit          done;
    logic [7:0]  newly;
    if (!expected_err && addr == REG_WAY_DISABLE) begin
      newly     = value[7:0] & ~model.m_disable;
      model.m_disable = value[7:0];
      model.m_flush(newly);
    end
    if (!expected_err && addr == REG_CTRL && value[0])
      model.m_take_snapshot();
    apb_access(1'b1, addr, value, unused, err, done);
    if (!done)
      fail($sformatf("APB write %h cut short", addr));
    else if (err !== expected_err)
      fail($sformatf("APB write %h = %h: pslverr %b, expected %0d", addr, value, err, expected_err));
  endtask

  // Polls STATUS until FLUSH_BUSY clears; returns the core cycles taken
  task automatic wait_flush(int limit_cycles, output int taken);
    logic [31:0] value;
    logic        err;
    longint      begun;
    begun = cycle;
    taken = -1;
    forever begin
      reg_read(REG_STATUS, value, err);
      if (err !== 1'b0 || $isunknown(value))
        fail($sformatf("STATUS read %h pslverr %b", value, err));
      if (value[0] !== 1'b0)
        fail("STATUS.INIT_BUSY set outside initialization");
      if (value[1] === 1'b0)
        break;
      if (cycle - begun > limit_cycles) begin
        fail($sformatf("FLUSH_BUSY still set after %0d cycles", limit_cycles));
        break;
      end
    end
    taken = int'(cycle - begun);
  endtask

  // --------------------------------------------------------------------------
  // Sequence helpers
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(sampled);
  endtask

  // Requests accepted while measure_hits is set are timed from acceptance to
  // the first cycle of rsp_valid, and their response transfers are counted
  function automatic void restart_measure();
    latency_min   = 0;
    latency_max   = 0;
    latency_count = 0;
    window_first  = -1;
    window_last   = -1;
    window_count  = 0;
  endfunction

  function automatic void check_latency(string what, int expected_count);
    if (latency_count != expected_count)
      fail($sformatf("%s: %0d of %0d responses seen", what, latency_count, expected_count));
    else if (latency_min != HIT_LATENCY || latency_max != HIT_LATENCY)
      fail($sformatf("%s: rsp_valid %0d to %0d cycles after acceptance, the specification gives %0d",
                     what, latency_min, latency_max, HIT_LATENCY));
  endfunction

  task automatic request(logic [1:0] op, logic [29:0] addr, logic [511:0] wdata = '0, logic [63:0] be = '0);
    request_t r;
    r.op    = op;
    r.addr  = addr;
    r.wdata = wdata;
    r.be    = be;
    r.loose = loose_requests;
    req_q.push_back(r);
  endtask

  task automatic fill(logic [29:0] addr, logic [1:0] state, logic [511:0] data);
    fill_t f;
    f.addr  = addr;
    f.state = state;
    f.data  = data;
    fill_q.push_back(f);
  endtask

  task automatic read(logic [29:0] addr);
    request(OP_READ, addr);
  endtask

  task automatic write(logic [29:0] addr, logic [511:0] data, logic [63:0] be = '1);
    request(OP_WRITE, addr, data, be);
  endtask

  function automatic bit all_done();
    return req_q.size() == 0 && !req_shown && fill_q.size() == 0 && !fill_shown &&
           model.rsp_expected.size() == 0 && model.victim_expected.size() == 0;
  endfunction

  // Waits until every transfer is through and expected, then lets the
  // last commits settle. The ready policies are left to the caller.
  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while (!all_done()) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain timed out: %0d requests, %0d fills, %0d responses, %0d victims outstanding",
                       req_q.size() + req_shown, fill_q.size() + fill_shown, model.rsp_expected.size(), model.victim_expected.size()));
        foreach (model.victim_expected[i])
          if (i < 6)
            $display("  expected victim %h dirty %0d stream %0d", model.victim_expected[i].addr, model.victim_expected[i].dirty,
                     model.victim_expected[i].stream);
        req_q.delete();
        fill_q.delete();
        port_order.delete();
        return;
      end
    end

    // Two fills still queued in the bank for the set of the last one issue
    // 10 cycles apart behind the set interlock, and the last commits at @9
    wait_cycles(40);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(rst_n && req_ready === 1'b1 && fill_ready === 1'b1)) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail("req_ready and fill_ready did not rise after reset");
        return;
      end
    end
  endtask

  // Waits until the bench has handed over every queued request and fill
  task automatic wait_accepted(int limit = 600);
    int waited;
    waited = 0;
    while (req_q.size() > 0 || req_shown || fill_q.size() > 0 || fill_shown) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail("requests or fills not accepted");
        return;
      end
    end
  endtask

  task automatic core_reset(int cycles);
    core_reset_request = 1'b1;
    wait_cycles(cycles);
    core_reset_request = 1'b0;
  endtask

  // Returns as presetn rises, so that a following transfer starts its
  // setup phase in the first pclk cycle after the reset
  task automatic apb_reset(int pclk_cycles);
    apb_reset_request = 1'b1;
    repeat (pclk_cycles + 1) @(posedge pclk);
    apb_reset_request = 1'b0;
    #(APB_DRIVE_NS);
    apb_free_time = $realtime;
  endtask

  task automatic start_bench();
    core_reset_request = 1'b1;
    apb_reset_request  = 1'b1;
    wait_cycles(12);
    apb_reset_request  = 1'b0;
    core_reset_request = 1'b0;
    wait_cycles(2);
    wait_ready(400);
  endtask

  // --------------------------------------------------------------------------
  // Scenario helpers
  // --------------------------------------------------------------------------


  task automatic read_list(address_list_t list);
    foreach (list[i])
      read(list[i]);
  endtask

  task automatic read_set(int set);
    address_list_t list;
    model.lines_of_set(set, list);
    read_list(list);
  endtask

  // Fills a set with pairs of compressible lines, one pair per way
  task automatic fill_pairs(int set, int first_tag, int ways, logic [1:0] state);
    for (int t = 0; t < ways; t++)
      for (int u = 0; u < 2; u++)
        fill(model.line_address(first_tag + t, set, u), state, model.compressible_line());
  endtask

  function automatic void scenario(bit ok, string message);
    if (!ok)
      fail({"bench scenario not reached: ", message});
  endfunction

  // Reads lines in the ways beside the given way, leaf first, so that the
  // tree points at it
  task automatic steer_plru(int set, int way);
    int others [3];
    others = '{way ^ 1, way ^ 2, way ^ 4};
    foreach (others[i])
      for (int u = 0; u < 2; u++)
        if (model.m_state[set][others[i]][u] != ST_I) begin
          read(model.way_line(set, others[i], u));
          break;
        end
    drain();
  endtask

  task automatic set_way_disable(logic [7:0] mask);
    int taken;
    reg_write(REG_WAY_DISABLE, {24'h0, mask}, mask == 8'hFF);
    wait_flush(20000, taken);
    drain();
  endtask

  // Writes a random incompressible line over one line of a pair
  task automatic grow(logic [29:0] addr);
    write(addr, model.make_line(RAW));
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  int traffic_first_set = 0;
  int traffic_sets      = 4;
  int traffic_tags      = 12;

  function automatic logic [29:0] random_address();
    return model.line_address($urandom_range(traffic_tags - 1, 0), traffic_first_set + $urandom_range(traffic_sets - 1, 0),
                        $urandom_range(1, 0));
  endfunction

  function automatic logic [63:0] random_be();
    case ($urandom_range(3, 0))
      0: return '1;
      1: return 64'hFF << (8 * $urandom_range(7, 0));
      2: return model.random64();
      default: return model.random64() & model.random64();
    endcase
  endfunction

  task automatic random_operation(int fill_pct, int write_pct, int snoop_pct);
    int          pick;
    logic [29:0] addr;
    logic [1:0]  states [4] = '{ST_S, ST_E, ST_M, ST_I};
    pick = $urandom_range(99, 0);
    addr = random_address();
    if (pick < fill_pct)
      fill(addr, states[$urandom_range(chance(5) ? 3 : 2, 0)], model.any_line());
    else if (pick < fill_pct + write_pct)
      write(addr, chance(50) ? model.any_line() : model.random_line(), random_be());
    else if (pick < fill_pct + write_pct + snoop_pct)
      request(chance(50) ? OP_INVALIDATE : OP_DOWNGRADE, addr);
    else
      read(addr);
  endtask

  // Keeps both input queues of the bench a few transfers deep
  task automatic random_traffic(int operations, int fill_pct, int write_pct, int snoop_pct);
    int issued;
    issued = 0;
    while (issued < operations) begin
      if (req_q.size() + fill_q.size() < 4) begin
        random_operation(fill_pct, write_pct, snoop_pct);
        issued++;
      end else
        @(sampled);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------

  // Transfers accepted while rate_fills or rate_requests is set are timed at
  // their acceptance, on either port
  task automatic rate_start(bit fills, bit requests);
    rate_accepted.delete();
    rate_ports.delete();
    rate_fills    = fills;
    rate_requests = requests;
  endtask

  // Cycles per line of the stream just queued. The input queues take the
  // first two lines of each port in use without waiting for issue, so the
  // count starts at the acceptance that follows them. The figure is the
  // cycles from that acceptance to the last one, divided by the number of
  // lines accepted after it. An ordered stream of WRITE, fill, fill thus
  // counts from line 4 and one of WRITE, WRITE, fill from line 6, both
  // numbered from 0. The stream fails above LINE_CYCLES.
  task automatic rate_end(string what, int lines, output real cycles_per_line);
    int     first;
    int     seen [2];
    longint span;
    drain();
    cycles_per_line = -1.0;
    if (rate_accepted.size() != lines) begin
      fail($sformatf("%s: %0d of %0d lines accepted", what, rate_accepted.size(), lines));
      rate_fills    = 1'b0;
      rate_requests = 1'b0;
      return;
    end

    seen  = '{0, 0};
    first = 0;
    while (first < lines - 1 && ((rate_requests && seen[PORT_REQUEST] < QUEUE_ENTRIES) ||
                                 (rate_fills && seen[PORT_FILL] < QUEUE_ENTRIES))) begin
      seen[rate_ports[first]]++;
      first++;
    end
    rate_fills    = 1'b0;
    rate_requests = 1'b0;

    span = rate_accepted[lines - 1] - rate_accepted[first];
    cycles_per_line = real'(span) / real'(lines - 1 - first);
    $display("INFO %s: %0d lines, the last %0d accepted over %0d cycles, %0.2f cycles per line",
             what, lines, lines - 1 - first, span, cycles_per_line);
    if (span > longint'(LINE_CYCLES * (lines - 1 - first)))
      fail($sformatf("%s: %0.2f cycles per line, the specification allows %0d", what, cycles_per_line, LINE_CYCLES));
  endtask

  function automatic real worse(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // Tags of the rate streams
  localparam int FIRST_TAG     = 'h3000;
  localparam int SECOND_TAG    = 'h3400;
  localparam int ABSENT_TAG    = 'h3800;

  // Length of the ordered streams, and the seed of the random one
  localparam int ORDERED_LINES = 240;
  localparam int ORDER_SEED    = 5;

  // Tags of the streams into full sets, and the code of a line of eight
  // equal 64-bit words
  localparam int EVICT_TAG     = 'h4000;
  localparam int PAIR_TAG      = 'h5000;
  localparam int LONE_TAG      = 'h6000;
  localparam int REP8          = 1;

  // Tags of the streams that evict beside a pair and evict a pair
  localparam int SINGLE_TAG       = 'h7000;
  localparam int KEPT_PAIR_TAG    = 'h7100;
  localparam int EVICT_SINGLE_TAG = 'h7200;
  localparam int PAIRED_WAY_TAG   = 'h7400;
  localparam int EVICT_PAIR_TAG   = 'h7600;

  // WRITE hits on the first lines and fills in place of the second ones,
  // operation i on set i mod 64, taken by the bank in the given order. Each
  // is shown in the cycle after the one before it is accepted.
  task automatic ordered_stream(string what, port_t order[$], output real cycles_per_line);
    rate_start(1'b1, 1'b1);
    foreach (order[i]) begin
      port_order.push_back(order[i]);
      if (order[i] == PORT_FILL)
        fill(model.line_address(SECOND_TAG, i % SETS, 0), ST_E, model.make_line(RAW));
      else
        write(model.line_address(FIRST_TAG, i % SETS, 0), model.make_line(RAW));
    end
    rate_end(what, order.size(), cycles_per_line);

    foreach (rate_ports[i])
      if (rate_ports[i] != order[i]) begin
        fail($sformatf("%s: line %0d accepted out of order", what, i));
        break;
      end
  endtask

  // Worst of the streams, or -1 when one of them has no figure
  function automatic real worst(real rates [$]);
    real result;
    result = 0.0;
    foreach (rates[i]) begin
      if (rates[i] < 0.0)
        return -1.0;
      result = worse(result, rates[i]);
    end
    return result;
  endfunction

  // Invalidates every line that the model holds
  task automatic empty_bank();
    drain();
    for (int w = 0; w < WAYS; w++)
      for (int u = 0; u < 2; u++)
        for (int s = 0; s < SETS; s++)
          if (model.m_state[s][w][u] != ST_I)
            request(OP_INVALIDATE, model.way_line(s, w, u));
    drain();
  endtask

  // Six incompressible lines and two compressible ones in every set, all E
  // and each in its own way, and with paired set the second halves of the
  // compressible ones beside them
  task automatic full_sets(bit paired);
    empty_bank();
    for (int t = 0; t < 6; t++)
      for (int s = 0; s < SETS; s++)
        fill(model.line_address(LONE_TAG + t, s, 0), ST_E, model.make_line(RAW));
    for (int u = 0; u < (paired ? 2 : 1); u++)
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SETS; s++)
          fill(model.line_address(PAIR_TAG + t, s, u), ST_E, model.make_line(REP8));
    drain();

    for (int s = 0; s < SETS; s++) begin
      int empty_ways;
      empty_ways = 0;
      for (int w = 0; w < WAYS; w++)
        empty_ways += model.m_empty(s, w);
      scenario(empty_ways == 0 && model.m_lines_in(s) == (paired ? 10 : 8),
               $sformatf("set %0d holds %0d lines with %0d ways empty", s, model.m_lines_in(s), empty_ways));
    end
  endtask

  // Both sub-lines of the tag in one way
  function automatic bit holds_pair(int tag, int set);
    int way;
    way = model.m_find(model.line_address(tag, set, 0));
    return way >= 0 && model.m_find(model.line_address(tag, set, 1)) == way;
  endfunction

  // Seven incompressible lines and one pair in every set, all E. The pair
  // is filled before the seventh line, so the tree never points at its way
  // in the three fills that follow.
  task automatic sets_with_pair();
    empty_bank();
    for (int t = 0; t < 6; t++)
      for (int s = 0; s < SETS; s++)
        fill(model.line_address(SINGLE_TAG + t, s, 0), ST_E, model.make_line(RAW));
    for (int u = 0; u < 2; u++)
      for (int s = 0; s < SETS; s++)
        fill(model.line_address(KEPT_PAIR_TAG, s, u), ST_E, model.make_line(REP8));
    for (int s = 0; s < SETS; s++)
      fill(model.line_address(SINGLE_TAG + 6, s, 0), ST_E, model.make_line(RAW));
    drain();

    for (int s = 0; s < SETS; s++) begin
      int singles;
      singles = 0;
      for (int t = 0; t < 7; t++)
        singles += (model.m_find(model.line_address(SINGLE_TAG + t, s, 0)) >= 0);
      scenario(singles == 7 && holds_pair(KEPT_PAIR_TAG, s) && model.m_lines_in(s) == 9,
               $sformatf("set %0d holds %0d of 7 single lines, %0d lines in all", s, singles, model.m_lines_in(s)));
    end
  endtask

  // A pair of compressible lines in every way of every set, all E
  task automatic sets_of_pairs();
    empty_bank();
    for (int t = 0; t < WAYS; t++)
      for (int u = 0; u < 2; u++)
        for (int s = 0; s < SETS; s++)
          fill(model.line_address(PAIRED_WAY_TAG + t, s, u), ST_E, model.make_line(REP8));
    drain();

    for (int s = 0; s < SETS; s++) begin
      int pairs;
      pairs = 0;
      for (int t = 0; t < WAYS; t++)
        pairs += holds_pair(PAIRED_WAY_TAG + t, s);
      scenario(pairs == WAYS, $sformatf("set %0d holds %0d of %0d pairs", s, pairs, WAYS));
    end
  endtask

  // Operation k on set k mod 64 and tag first_tag + k / 64, all fills in
  // state E or all WRITEs with every byte enabled
  task automatic set_stream(string what, bit writes, int first_tag, int sub, int code, int lines,
                            int victims, output real cycles_per_line);
    int first_victim;
    first_victim = model.victim_next_id;
    rate_start(!writes, writes);
    for (int k = 0; k < lines; k++)
      if (writes)
        write(model.line_address(first_tag + k / SETS, k % SETS, sub), model.make_line(code));
      else
        fill(model.line_address(first_tag + k / SETS, k % SETS, sub), ST_E, model.make_line(code));
    rate_end(what, lines, cycles_per_line);
    scenario(model.victim_next_id - first_victim == victims,
             $sformatf("%s: %0d victims, expected %0d", what, model.victim_next_id - first_victim, victims));
  endtask

  // Streams through the sets in order, with both sinks ready. A figure is
  // left out when its stream was not all accepted.
  task automatic stream_rates();
    real   first_fills;
    real   second_fills;
    real   write_hits;
    real   write_misses;
    real   mixed;
    real   write_fill_fill;
    real   write_write_fill;
    real   random_mix;
    real   evicting_fills;
    real   pairing_fills;
    real   unpaired_fills;
    real   in_place_fills;
    real   partner_writes;
    real   single_evicting_fills;
    real   pair_evicting_fills;
    real   fill_rate;
    real   write_rate;
    port_t order[$];
    int    writes;
    int    resume;

    // one line in every set
    rate_start(1'b1, 1'b0);
    for (int s = 0; s < SETS; s++)
      fill(model.line_address(FIRST_TAG, s, 0), ST_E, model.make_line(RAW));
    rate_end("fills", SETS, first_fills);

    // WRITEs twice through the sets, to those lines and to absent ones
    rate_start(1'b0, 1'b1);
    for (int k = 0; k < 2 * SETS; k++)
      write(model.line_address(FIRST_TAG, k % SETS, 0), model.make_line(RAW));
    rate_end("WRITE hits", 2 * SETS, write_hits);

    rate_start(1'b0, 1'b1);
    for (int k = 0; k < 2 * SETS; k++)
      write(model.line_address(ABSENT_TAG, k % SETS, 0), model.make_line(RAW));
    rate_end("WRITE misses", 2 * SETS, write_misses);

    // a second line in every set
    rate_start(1'b1, 1'b0);
    for (int s = 0; s < SETS; s++)
      fill(model.line_address(SECOND_TAG, s, 0), ST_E, model.make_line(RAW));
    rate_end("fills of second lines", SETS, second_fills);

    // WRITE hits beside fills in place, half the sets apart
    rate_start(1'b1, 1'b1);
    for (int k = 0; k < 2 * SETS; k++) begin
      write(model.line_address(FIRST_TAG, k % SETS, 0), model.make_line(RAW));
      fill(model.line_address(SECOND_TAG, (k + SETS / 2) % SETS, 0), ST_E, model.make_line(RAW));
    end
    rate_end("fills and WRITEs", 4 * SETS, mixed);

    // fixed orders, one operation at a time
    for (int i = 0; i < ORDERED_LINES; i++)
      order.push_back((i % 3 == 0) ? PORT_REQUEST : PORT_FILL);
    ordered_stream("WRITE, fill, fill", order, write_fill_fill);

    order.delete();
    for (int i = 0; i < ORDERED_LINES; i++)
      order.push_back((i % 3 == 2) ? PORT_FILL : PORT_REQUEST);
    ordered_stream("WRITE, WRITE, fill", order, write_write_fill);

    // The random order is drawn after reseeding with ORDER_SEED, so that it
    // does not depend on the cycles the streams above took. The generator
    // then resumes from a value drawn before, kept odd because Verilator
    // seeds from the system clock when given zero.
    resume = int'($urandom() | 1);
    void'($urandom(ORDER_SEED));
    order.delete();
    writes = 0;
    for (int i = 0; i < ORDERED_LINES; i++) begin
      order.push_back(chance(50) ? PORT_REQUEST : PORT_FILL);
      writes += (order[i] == PORT_REQUEST);
    end
    void'($urandom(resume));
    ordered_stream($sformatf("random order of %0d WRITEs and %0d fills", writes, ORDERED_LINES - writes), order, random_mix);

    // empty the bank again
    for (int s = 0; s < SETS; s++) begin
      request(OP_INVALIDATE, model.line_address(FIRST_TAG, s, 0));
      request(OP_INVALIDATE, model.line_address(SECOND_TAG, s, 0));
    end
    drain();

    // fills that evict, four rounds into eight lines per set
    for (int t = 0; t < WAYS; t++)
      for (int s = 0; s < SETS; s++)
        fill(model.line_address(EVICT_TAG + t, s, 0), ST_E, model.make_line(RAW));
    drain();
    set_stream("fills that evict", 1'b0, EVICT_TAG + WAYS, 0, RAW, 4 * SETS, 4 * SETS, evicting_fills);

    // second halves beside a lone compressed partner
    full_sets(1'b0);
    set_stream("fills that pair", 1'b0, PAIR_TAG, 1, REP8, 2 * SETS, 0, pairing_fills);

    full_sets(1'b0);
    set_stream("fills beside a partner that cannot pair", 1'b0, PAIR_TAG, 1, RAW, 2 * SETS, 2 * SETS, unpaired_fills);

    // first halves of two pairs per set, rewritten within 32 bytes
    full_sets(1'b1);
    set_stream("fills in place beside a partner", 1'b0, PAIR_TAG, 0, REP8, 2 * SETS, 0, in_place_fills);

    full_sets(1'b1);
    set_stream("WRITE hits beside a partner", 1'b1, PAIR_TAG, 0, REP8, 2 * SETS, 0, partner_writes);

    // single lines evicted from sets that hold a pair, then whole pairs
    sets_with_pair();
    set_stream("fills that evict one line beside a pair", 1'b0, EVICT_SINGLE_TAG, 0, RAW, 3 * SETS, 3 * SETS,
               single_evicting_fills);

    sets_of_pairs();
    set_stream("fills that evict a pair", 1'b0, EVICT_PAIR_TAG, 0, RAW, 2 * SETS, 4 * SETS, pair_evicting_fills);

    empty_bank();

    fill_rate  = worst('{first_fills, second_fills, evicting_fills, pairing_fills, unpaired_fills, in_place_fills,
                         single_evicting_fills, pair_evicting_fills});
    write_rate = worst('{write_hits, write_misses, partner_writes});
    if (fill_rate >= 0.0)
      $display("FIGURE fill_cycles_per_line %0.2f", fill_rate);
    if (write_rate >= 0.0)
      $display("FIGURE write_cycles_per_line %0.2f", write_rate);
    if (mixed >= 0.0 && write_fill_fill >= 0.0 && write_write_fill >= 0.0 && random_mix >= 0.0)
      $display("FIGURE fill_write_cycles_per_line %0.2f",
               worse(worse(mixed, write_fill_fill), worse(write_write_fill, random_mix)));
  endtask

  task automatic test_workload();
    address_list_t lines;
    bit            apb_busy;

    start_bench();
    check_id();
    reg_check(REG_STATUS, 32'h0, 1'b0);

    stream_rates();

    // fill every set: four uncompressed lines and four pairs
    for (int t = 0; t < 8; t++)
      for (int u = 0; u < ((t < 4) ? 1 : 2); u++)
        for (int s = 0; s < SETS; s++)
          fill(model.line_address(t, s, u), (t % 3 == 0) ? ST_M : ST_E, (t < 4) ? model.make_line(RAW) : model.compressible_line());
    drain();

    for (int s = 0; s < SETS; s++)
      model.lines_of_set(s, lines);

    // isolated hits, each into an empty pipeline
    restart_measure();
    measure_hits = 1'b1;
    for (int i = 0; i < 4; i++) begin
      read(lines[$urandom_range(lines.size() - 1, 0)]);
      drain();
    end
    measure_hits = 1'b0;
    check_latency("isolated read hits", 4);
    $display("FIGURE hit_latency_cycles %0d", latency_max);

    // back-to-back hits with rsp_ready held high, rate taken from the first
    // response transfer to the last
    restart_measure();
    measure_hits = 1'b1;
    for (int i = 0; i < STREAM_HITS; i++)
      read(lines[$urandom_range(lines.size() - 1, 0)]);
    drain();
    measure_hits = 1'b0;
    if (window_count != STREAM_HITS) begin
      fail($sformatf("hit stream: %0d of %0d responses counted", window_count, STREAM_HITS));
    end else begin
      real bytes_per_cycle;
      bytes_per_cycle = LINE_BYTES * real'(window_count) / real'(window_last - window_first + 1);
      $display("FIGURE hit_bytes_per_cycle %0.2f", bytes_per_cycle);
      if (bytes_per_cycle < LINE_BYTES)
        fail($sformatf("hit stream: %0.2f bytes per cycle, the specification gives %0.0f", bytes_per_cycle, LINE_BYTES));
    end
    $display("INFO %0d hits streamed in %0d cycles, rsp_valid %0d to %0d cycles after acceptance, at most %0d requests outstanding",
             window_count, window_last - window_first + 1, latency_min, latency_max, outstanding_max);

    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));

    // mixed traffic with register reads alongside
    traffic_first_set = 0;
    traffic_sets      = 16;
    traffic_tags      = 12;
    rsp_ready_pct     = 90;
    victim_ready_pct  = 80;
    apb_busy          = 1'b1;
    fork
      begin
        random_traffic(2500, 25, 20, 15);
        drain();
        apb_busy = 1'b0;
      end
      begin
        while (apb_busy) begin
          reg_check_model(REG_ID);
          reg_check(REG_STATUS, 32'h0, 1'b0);
          reg_check_model(REG_HIT_COUNT + 12'(4 * $urandom_range(7, 0)));
          reg_check_model(REG_WAY_DISABLE);
        end
      end
    join
    rsp_ready_pct    = 100;
    victim_ready_pct = 100;
    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));
  endtask

  // --------------------------------------------------------------------------
  // Test: pairing
  // --------------------------------------------------------------------------

  // Fills a set with eight pairs, frees one line and fills that line with
  // the given data: it pairs again if the data fits, else it evicts a pair.
  task automatic probe_fit(int set, logic [511:0] data, int first_tag);
    logic [29:0] addr;
    fill_pairs(set, first_tag, 8, ST_E);
    drain();
    scenario(model.m_lines_in(set) == 16, "probe set full of pairs");
    addr = model.line_address(first_tag + $urandom_range(7, 0), set, $urandom_range(1, 0));
    request(OP_INVALIDATE, addr);
    drain();
    fill(addr, ST_E, data);
    drain();
    read(addr);
    read(addr ^ 30'h1);
    drain();
  endtask

  task automatic test_pairing();
    int            code;
    logic [511:0]  line;
    address_list_t lines;
    int            codes [5] = '{0, 1, 2, 4, 3};

    start_bench();

    // sixteen compressible lines fit one set without a victim
    fill_pairs(3, 10, 8, ST_E);
    drain();
    scenario(model.m_lines_in(3) == 16, "sixteen lines in one set");
    read_set(3);
    drain();

    // the seventeenth evicts the least recently used pair
    fill(model.line_address(40, 3, 0), ST_M, model.compressible_line());
    drain();
    read_set(3);
    drain();

    // partner first, then the line, in every pair of encodings
    for (int a = 0; a < 5; a++)
      for (int b = 0; b < 5; b++) begin
        fill(model.line_address(100 + 5*a + b, 8 + a, 1), ST_S, model.make_line(codes[a]));
        fill(model.line_address(100 + 5*a + b, 8 + a, 0), ST_E, model.make_line(codes[b]));
      end
    drain();
    for (int a = 0; a < 5; a++)
      read_set(8 + a);
    drain();

    // a partner held uncompressed does not take a pair
    fill(model.line_address(60, 20, 1), ST_E, model.make_line(RAW));
    fill(model.line_address(60, 20, 0), ST_E, model.make_line(2));
    fill(model.line_address(61, 20, 0), ST_M, model.make_line(3));
    fill(model.line_address(61, 20, 1), ST_M, model.make_line(RAW));
    drain();
    scenario(model.m_find(model.line_address(60, 20, 0)) != model.m_find(model.line_address(60, 20, 1)), "uncompressed partner apart");
    read_set(20);
    drain();

    // fills in place: new encoding, growth without a partner, shrink, then pair
    fill(model.line_address(70, 21, 0), ST_E, model.make_line(1));
    fill(model.line_address(70, 21, 1), ST_E, model.make_line(2));
    fill(model.line_address(70, 21, 0), ST_M, model.make_line(4));
    drain();
    read_set(21);
    request(OP_INVALIDATE, model.line_address(70, 21, 1));
    fill(model.line_address(70, 21, 0), ST_S, model.make_line(RAW));
    fill(model.line_address(71, 21, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(71, 21, 0), ST_E, model.make_line(0));
    fill(model.line_address(71, 21, 1), ST_E, model.make_line(3));
    drain();
    scenario(model.m_find(model.line_address(71, 21, 0)) == model.m_find(model.line_address(71, 21, 1)), "shrunk line pairs");
    read_set(21);
    read(model.line_address(70, 21, 1));
    drain();

    // the fit at the edge of every encoding decides pairing in a full set
    for (int k = 0; k < EDGE_LINES; k++) begin
      line = model.edge_line(k, code);
      if (model.line_code(line) != code)
        fail($sformatf("bench edge line %0d takes code %0d, not %0d", k, model.line_code(line), code));
      probe_fit(34 + k, line, 300);
    end
    for (int k = 0; k < 16; k++)
      probe_fit(48 + k, (k % 4 == 3) ? model.make_line(RAW) : model.compressible_line(), 400);

    // capacity: a set of pairs against a set of uncompressed lines
    for (int i = 0; i < 24; i++) begin
      fill(model.line_address(700 + i / 2, 30, i % 2), ST_E, model.compressible_line());
      fill(model.line_address(700 + i / 2, 31, i % 2), ST_E, model.make_line(RAW));
    end
    drain();
    for (int i = 0; i < 24; i++) begin
      read(model.line_address(700 + i / 2, 30, i % 2));
      read(model.line_address(700 + i / 2, 31, i % 2));
    end
    drain();

    // fill state 0 is taken as S
    fill(model.line_address(800, 33, 0), ST_I, model.compressible_line());
    drain();
    read(model.line_address(800, 33, 0));
    request(OP_DOWNGRADE, model.line_address(800, 33, 0));
    drain();

    for (int s = 22; s < 30; s++)
      decode_over_stale_frames(s);
  endtask

  // A line of the given code whose bytes 56 to 63 are neither zero nor,
  // except for REP8, bytes 0 to 7, so that a wrong decode of them shows
  function automatic logic [511:0] line_upper_distinct(int code);
    logic [511:0] line;
    if (code == 0)
      return '0;
    for (int tries = 0; tries < 50; tries++) begin
      line = model.make_line(code);
      if (line[511:448] != '0 && (code == 1 || line[511:448] != line[63:0]))
        return line;
    end
    fail($sformatf("bench could not make a line of code %0d with a distinct last element", code));
    return line;
  endfunction

  // Compressed lines in both halves of frames that held other data, each
  // read back over all 64 bytes: ZERO, REP8 and base-delta lines placed by
  // allocation, pairing, in-place fill, WRITE and split
  task automatic decode_over_stale_frames(int set);
    int          codes [4] = '{0, 1, 2, 4};
    logic [29:0] a;
    logic [511:0] line;

    for (int t = 0; t < 8; t++)
      fill(model.line_address(500 + t, set, t % 2), ST_M, model.random_line());
    drain();
    for (int t = 0; t < 8; t++)
      request(OP_INVALIDATE, model.line_address(500 + t, set, t % 2));
    drain();

    // allocation and pairing over stale frames, every order of codes
    for (int t = 0; t < 8; t++) begin
      a = model.line_address(520 + t, set, 0);
      fill(a ^ 30'(t % 2), ST_E, line_upper_distinct(codes[t % 4]));
      fill(a ^ 30'(1 - t % 2), ST_M, line_upper_distinct(codes[(t + set) % 4]));
    end
    drain();
    read_set(set);
    drain();

    // in place: each line becomes ZERO, then REP8, then B8D1
    for (int t = 0; t < 8; t++)
      fill(model.line_address(520 + t, set, t % 2), ST_E, '0);
    drain();
    read_set(set);
    drain();
    for (int t = 0; t < 8; t++)
      fill(model.line_address(520 + t, set, 1 - t % 2), ST_E, line_upper_distinct(1));
    drain();
    read_set(set);
    drain();

    // WRITEs that turn lines into ZERO and REP8 lines
    for (int t = 0; t < 8; t++) begin
      a = model.line_address(520 + t, set, t % 2);
      write(a, '0, '1);
      read(a);
      line = line_upper_distinct(1);
      write(a ^ 30'h1, line, '1);
      read(a ^ 30'h1);
    end
    drain();

    // a split moves a ZERO or REP8 partner into a stale frame
    request(OP_INVALIDATE, model.line_address(520, set, 0));
    request(OP_INVALIDATE, model.line_address(520, set, 1));
    drain();
    fill(model.line_address(540, set, 0), ST_M, model.random_line());
    drain();
    scenario(model.m_find(model.line_address(540, set, 0)) == 0, "random line in way 0");
    request(OP_INVALIDATE, model.line_address(540, set, 0));
    drain();
    grow(model.line_address(521 + set % 4, set, set % 2));
    drain();
    read_set(set);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: split
  // --------------------------------------------------------------------------

  task automatic split_case(int set, int way, string label, int expect_group);
    address_list_t present;
    logic [29:0]   addr;
    int            target;
    addr   = model.way_line(set, way, $urandom_range(1, 0));
    target = model.split_target(set, way);
    scenario(model.m_state[set][way][0] != ST_I && model.m_state[set][way][1] != ST_I, {label, ": hit way holds a pair"});
    if (expect_group >= 0)
      scenario(target >= 0 && target / 4 == expect_group, {label, ": target in the intended way group"});
    model.lines_of_set(set, present);
    grow(addr);
    drain();
    read_list(present);
    drain();
  endtask

  task automatic test_split();
    int t;

    start_bench();

    // target in the other way group, holding a dirty pair
    fill_pairs(5, 10, 8, ST_M);
    drain();
    t = model.split_target(5, 1);
    scenario(t >= 4 && model.m_state[5][t][0] == ST_M && model.m_state[5][t][1] == ST_M, "dirty pair in the other group");
    split_case(5, 1, "other group", 1);

    // target in the same way group and tag word, holding a dirty pair
    set_way_disable(8'hF0);
    fill_pairs(6, 10, 4, ST_M);
    drain();
    t = model.split_target(6, 2);
    scenario(t >= 0 && t < 4 && model.m_state[6][t][0] == ST_M, "dirty pair in the same group");
    split_case(6, 2, "same group", 0);

    // empty way in the same tag word takes the partner
    request(OP_INVALIDATE, model.way_line(6, 0, 0));
    request(OP_INVALIDATE, model.way_line(6, 0, 1));
    drain();
    fill(model.line_address(30, 6, 0), ST_E, model.make_line(2));
    fill(model.line_address(30, 6, 1), ST_M, model.make_line(4));
    drain();
    t = model.m_find(model.line_address(30, 6, 0));
    request(OP_INVALIDATE, model.way_line(6, (t + 1) % 4, 0));
    request(OP_INVALIDATE, model.way_line(6, (t + 1) % 4, 1));
    drain();
    split_case(6, t, "empty way", 0);

    // tree pointing at the hit way
    set_way_disable(8'h00);
    fill_pairs(7, 10, 8, ST_E);
    drain();
    steer_plru(7, 5);
    scenario(model.plru_pick(model.m_plru[7], 8'hFF) == 5, "tree points at the hit way");
    split_case(7, 5, "tree at hit way", -1);
    fill_pairs(9, 10, 8, ST_M);
    drain();
    steer_plru(9, 2);
    scenario(model.plru_pick(model.m_plru[9], 8'hFF) == 2, "tree points at the hit way");
    split_case(9, 2, "tree at hit way", -1);

    // fill in place that no longer fits, with a valid dirty partner
    fill(model.line_address(50, 11, 0), ST_S, model.make_line(2));
    fill(model.line_address(50, 11, 1), ST_M, model.make_line(3));
    drain();
    write(model.line_address(50, 11, 0), model.make_line(RAW));
    fill(model.line_address(50, 11, 0), ST_M, model.make_line(RAW));
    drain();
    read(model.line_address(50, 11, 0));
    read(model.line_address(50, 11, 1));
    drain();

    // the same in a full set, so the partner evicts a pair
    fill_pairs(13, 10, 8, ST_M);
    drain();
    request(OP_DOWNGRADE, model.line_address(14, 13, 1));
    write(model.line_address(14, 13, 1), model.make_line(RAW));
    fill(model.line_address(14, 13, 1), ST_E, model.make_line(RAW));
    drain();
    read_set(13);
    drain();

    // seven ways disabled: no target, the partner leaves as a victim
    set_way_disable(8'hFE);
    fill(model.line_address(60, 14, 0), ST_E, model.make_line(1));
    fill(model.line_address(60, 14, 1), ST_M, model.make_line(2));
    drain();
    scenario(model.split_target(14, 0) < 0, "no target way");
    split_case(14, 0, "no target", -1);
    fill(model.line_address(61, 14, 1), ST_S, model.make_line(0));
    fill(model.line_address(61, 14, 0), ST_M, model.make_line(3));
    drain();
    fill(model.line_address(61, 14, 1), ST_M, model.make_line(RAW));
    drain();
    read(model.line_address(61, 14, 0));
    read(model.line_address(61, 14, 1));
    drain();

    // single lines in the other way group, so the target holds one line
    set_way_disable(8'h00);
    for (int t = 0; t < 4; t++)
      for (int u = 0; u < 2; u++)
        fill(model.line_address(70 + t, 15, u), ST_E, model.compressible_line());
    fill(model.line_address(74, 15, 0), ST_M, model.compressible_line());
    fill(model.line_address(75, 15, 1), ST_M, model.make_line(RAW));
    fill(model.line_address(76, 15, 1), ST_M, model.compressible_line());
    fill(model.line_address(77, 15, 0), ST_E, model.make_line(RAW));
    drain();
    for (int w = 0; w < 4; w++) begin
      t = model.split_target(15, w);
      if (t >= 4 && model.m_state[15][w][0] != ST_I && model.m_state[15][w][1] != ST_I) begin
        split_case(15, w, "single-line target", 1);
        break;
      end
    end
    read_set(15);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: evict
  // --------------------------------------------------------------------------

  task automatic test_evict();
    address_list_t hits;

    start_bench();

    for (int s = 16; s < 40; s++)
      fill_pairs(s, 10, 8, (s % 2) ? ST_M : ST_E);
    for (int t = 0; t < 8; t++)
      fill(model.line_address(20 + t, 1, 0), ST_E, model.make_line(RAW));
    drain();
    model.lines_of_set(1, hits);

    // a pair eviction, then read hits at every offset
    for (int k = 0; k < 8; k++) begin
      fill(model.line_address(90, 16 + k, k % 2), ST_M, (k < 4) ? model.make_line(RAW) : model.compressible_line());
      wait_cycles(k);
      for (int i = 0; i < 6; i++)
        read(hits[$urandom_range(hits.size() - 1, 0)]);
      read(model.line_address(10 + k, 16 + k, 0));
      read(model.line_address(11 + k, 16 + k, 1));
      drain();
    end

    // a write hit, then a fill at every offset
    for (int k = 0; k < 8; k++) begin
      write(model.line_address(12, 24 + k, k % 2), (k % 2) ? model.make_line(RAW) : model.compressible_line(), random_be());
      wait_cycles(k);
      fill(model.line_address(91, 32 + (k % 8), 0), ST_E, model.compressible_line());
      fill(model.line_address(92, 32 + (k % 8), 1), ST_E, model.make_line(RAW));
      read(model.line_address(12, 24 + k, k % 2));
      read(model.line_address(12, 24 + k, 1 - k % 2));
      drain();
    end

    // fills back to back, each evicting, with reads between
    for (int i = 0; i < 24; i++) begin
      fill(model.line_address(120 + i, 16 + (i % 8), i % 2), ST_M, model.any_line());
      read(hits[i % hits.size()]);
    end
    drain();

    // write growth and fill together
    for (int k = 0; k < 4; k++) begin
      write(model.line_address(13, 36 + k, 0), model.make_line(RAW));
      fill(model.line_address(93, 37 + k, 1), ST_E, model.make_line(RAW));
      read(model.line_address(13, 36 + k, 1));
      drain();
    end
    for (int s = 16; s < 40; s++)
      read_set(s);
    drain();

    upper_set_conflicts();
  endtask

  // Set interlock on sets 32 to 63: a follower on the writer's own set at
  // every distance from the writer's acceptance must see its effect, and a
  // follower on the set 32 apart must not wait on it for ever.
  task automatic upper_set_conflicts();
    int          upper [3] = '{33, 46, 63};
    int          set;
    int          lower;
    logic [29:0] x;
    logic [29:0] y;
    logic [29:0] a;

    foreach (upper[i])
      for (int k = 0; k < 2; k++) begin
        set = upper[i] ^ (32 * k);
        fill(model.line_address(201, set, 0), ST_M, model.make_line(RAW));
        fill(model.line_address(202, set, 1), ST_E, model.make_line(RAW));
        fill(model.line_address(203, set, 0), ST_E, model.make_line(2));
      end
    drain();

    for (int d = 0; d < 21; d++) begin
      set   = upper[d % 3];
      lower = set ^ 32;
      x = model.line_address(201, set, 0);
      y = model.line_address(202, set, 1);
      a = model.line_address(300 + d, set, d % 2);
      fill(a, ST_E, model.make_line(1));
      fill(a ^ 30'h1, ST_M, model.make_line(3));
      if (model.m_find(x) < 0)
        fill(x, ST_M, model.make_line(RAW));
      if (model.m_find(y) < 0)
        fill(y, ST_E, model.make_line(RAW));
      drain();

      // WRITE, then a READ of the same line
      write(x, (d % 2) ? model.make_line(RAW) : model.compressible_line(), random_be());
      wait_accepted();
      wait_cycles(d);
      read(x);

      // the same with two more writers on other sets in flight
      write(x, model.any_line(), random_be());
      request(OP_INVALIDATE, model.line_address(900 + d, 7, 0));
      request(OP_DOWNGRADE, model.line_address(901 + d, 9, 1));
      wait_accepted();
      wait_cycles(d);
      read(x);

      // WRITE, then a fill of the same line in place
      write(y, model.any_line(), random_be());
      wait_accepted();
      wait_cycles(d);
      fill(y, ST_E, model.any_line());
      wait_accepted();
      read(y);

      // growing WRITE, then reads of the partner and of the set
      grow(a);
      wait_accepted();
      wait_cycles(d);
      read(a ^ 30'h1);
      read(x);
      read(a);

      // writer and follower 32 sets apart, both ways round
      write(model.line_address(201, lower, 0), model.any_line(), random_be());
      wait_accepted();
      wait_cycles(d);
      read(x);
      fill(model.line_address(210 + d, lower, 1), ST_E, model.any_line());
      wait_accepted();
      wait_cycles(d % 5);
      read(model.line_address(201, lower, 0));
      write(x, model.any_line(), random_be());
      wait_accepted();
      wait_cycles(d);
      read(model.line_address(201, lower, 0));
      read(model.line_address(203, lower, 0));
      drain();
    end
    read_set(33);
    read_set(1);
    read_set(63);
    read_set(31);
    drain();

    // a fill or a split evicts a pair on an upper set while victim_ready is
    // low, and the evicted lines are read at every distance: no answer may
    // come before their victim transfers
    for (int d = 0; d < 20; d++) begin
      logic [29:0] evicted [2];
      int          way;
      int          target;
      set = 34 + 2 * (d % 14);
      fill_pairs(set, 600 + 10 * d, 8, ST_M);
      drain();
      victim_hold_low = 1'b1;
      if (d % 2 == 0) begin
        way = model.m_choose(set, model.m_enabled());
        evicted[0] = model.way_line(set, way, 0);
        evicted[1] = model.way_line(set, way, 1);
        fill(model.line_address(700 + d, set, 0), ST_E, model.make_line(RAW));
      end else begin
        way    = model.m_find(model.line_address(600 + 10 * d, set, 0));
        target = model.split_target(set, way);
        scenario(target >= 0 && !model.m_empty(set, target), "split target holds a pair");
        evicted[0] = model.way_line(set, target, 0);
        evicted[1] = model.way_line(set, target, 1);
        grow(model.line_address(600 + 10 * d, set, 0));
      end
      wait_accepted();
      wait_cycles(d / 2 + ((d % 2) ? 8 : 0));
      read(evicted[1]);
      read(evicted[0]);
      wait_cycles(60);
      victim_hold_low = 1'b0;
      drain();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: write_merge
  // --------------------------------------------------------------------------

  task automatic test_write_merge();
    logic [29:0]  a;
    logic [511:0] line;
    logic [63:0]  be;

    start_bench();

    // keep: bytes rewritten with the values they hold, or small changes
    fill(model.line_address(1, 2, 0), ST_E, model.make_line(2));
    fill(model.line_address(1, 2, 1), ST_E, model.make_line(4));
    drain();
    a = model.line_address(1, 2, 0);
    write(a, model.m_data[2][model.m_find(a)][0], 64'h0000_0000_0000_FF00);
    read(a);
    read(a ^ 1);
    drain();
    line = model.m_data[2][model.m_find(a)][0];
    line[64*3 +: 8] = line[7:0] + 8'd3;
    write(a, line, 64'h0000_0000_0100_0000);
    read(a);
    drain();

    // change: zero to repeated value to one-byte and two-byte deltas
    fill(model.line_address(2, 3, 1), ST_E, model.make_line(0));
    fill(model.line_address(2, 3, 0), ST_M, model.make_line(0));
    drain();
    a = model.line_address(2, 3, 1);
    line = model.make_line(1);
    write(a, line, '1);
    read(a);
    line[64*2 +: 64] = line[63:0] + 64'd100;
    write(a, line, 64'h0000_0000_00FF_0000);
    read(a);
    line[64*5 +: 64] = line[63:0] - 64'd3000;
    write(a, line, 64'h0000_FF00_0000_0000);
    read(a);
    read(a ^ 1);
    drain();

    // lose: growth without a partner stays in its way, uncompressed
    fill(model.line_address(3, 4, 0), ST_E, model.make_line(3));
    drain();
    a = model.line_address(3, 4, 0);
    write(a, model.random_line(), 64'h00FF_0000_0000_0000);
    read(a);
    drain();
    scenario(!model.m_comp[4][model.m_find(a)][0], "line grown in place");

    // regain: the uncompressed line shrinks, then its partner pairs with it
    for (int t = 0; t < 7; t++)
      fill(model.line_address(10 + t, 4, 1), ST_E, model.make_line(RAW));
    drain();
    write(a, '0, '1);
    read(a);
    drain();
    fill(model.line_address(3, 4, 1), ST_E, model.make_line(2));
    drain();
    scenario(model.m_find(a) == model.m_find(a ^ 1), "shrunk line paired");
    read_set(4);
    drain();

    // misses: S, absent, and a write with no byte enabled
    fill(model.line_address(4, 5, 0), ST_S, model.make_line(2));
    fill(model.line_address(4, 5, 1), ST_E, model.make_line(RAW));
    drain();
    write(model.line_address(4, 5, 0), model.random_line());
    write(model.line_address(5, 5, 0), model.random_line());
    write(model.line_address(4, 5, 1), model.random_line(), '0);
    read(model.line_address(4, 5, 0));
    read(model.line_address(4, 5, 1));
    read(model.line_address(5, 5, 0));
    drain();

    // back-to-back writes and reads of one line and its partner
    fill(model.line_address(6, 6, 0), ST_E, model.make_line(2));
    fill(model.line_address(6, 6, 1), ST_E, model.make_line(2));
    drain();
    for (int i = 0; i < 6; i++) begin
      write(model.line_address(6, 6, i % 2), model.compressible_line(), random_be());
      read(model.line_address(6, 6, i % 2));
      read(model.line_address(6, 6, 1 - i % 2));
    end
    drain();

    // reads behind a WRITE and a refill of their line, on sets above 31
    for (int set = 40; set < 44; set++)
      fill(model.line_address(7, set, set % 2), ST_E, model.make_line(RAW));
    drain();
    for (int set = 40; set < 44; set++) begin
      a = model.line_address(7, set, set % 2);
      write(a, model.random_line());
      read(a);
      fill(a, ST_E, model.random_line());
      read(a);
    end
    drain();

    // random merges over a few sets, each read back at once
    traffic_first_set = 8;
    traffic_sets      = 2;
    traffic_tags      = 6;
    for (int i = 0; i < 24; i++)
      fill(random_address(), chance(50) ? ST_E : ST_M, model.any_line());
    drain();
    for (int i = 0; i < 300; i++) begin
      a = random_address();
      case ($urandom_range(3, 0))
        0: line = model.random_line();
        1: line = model.compressible_line();
        2: begin
          line = model.compressible_line();
          be   = '1;
        end
        default: line = '0;
      endcase
      be = random_be();
      write(a, line, be);
      read(a);
      if (chance(15))
        fill(random_address(), ST_E, model.any_line());
      if (req_q.size() > 6)
        wait_cycles(4);
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: snoop
  // --------------------------------------------------------------------------

  task automatic test_snoop();
    logic [1:0]  states [3] = '{ST_S, ST_E, ST_M};
    logic [29:0] a;
    int          set;

    start_bench();

    // every state, compressed with a partner and uncompressed
    set = 2;
    for (int op = 2; op < 4; op++)
      for (int st = 0; st < 3; st++)
        for (int kind = 0; kind < 2; kind++) begin
          a = model.line_address(10 + 6 * op + 2 * st + kind, set, kind);
          if (kind == 0) begin
            fill(a, states[st], model.make_line(RAW));
          end else begin
            fill(a, states[st], model.make_line(2));
            fill(a ^ 1, ST_M, model.make_line(4));
          end
          drain();
          request(2'(op), a);
          read(a);
          read(a ^ 1);
          request(2'(op), a);
          write(a, model.compressible_line(), random_be());
          read(a);
          drain();
          set = set + 1;
        end

    // absent lines
    request(OP_INVALIDATE, model.line_address(99, 2, 0));
    request(OP_DOWNGRADE, model.line_address(99, 2, 1));
    drain();

    // against traffic in two sets, back to back
    traffic_first_set = 40;
    traffic_sets      = 2;
    traffic_tags      = 10;
    rsp_ready_pct     = 70;
    random_traffic(1500, 25, 15, 35);
    drain();
    rsp_ready_pct     = 100;
    random_traffic(600, 20, 20, 40);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: backpressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    address_list_t lines;
    logic [29:0]   queued;
    int            group_first;

    start_bench();

    for (int s = 0; s < 8; s++)
      fill_pairs(s, 10, 8, ST_M);
    drain();
    for (int s = 0; s < 8; s++)
      model.lines_of_set(s, lines);

    reads_beside_write_rules(48);

    // rsp_ready low: requests stop at the response credit, none is lost
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 40; i++)
      read(lines[$urandom_range(lines.size() - 1, 0)]);
    wait_cycles(300);
    if (outstanding_max > RSP_DEPTH)
      fail($sformatf("%0d requests accepted and not answered, the response queue holds %0d", outstanding_max, RSP_DEPTH));
    $display("INFO %0d requests accepted with rsp_ready low", outstanding_max);
    rsp_hold_low = 1'b0;
    drain();

    // a split evicts the lines of its target way while victim_ready is
    // low, and those lines are requested at once
    for (int k = 0; k < 2; k++) begin
      int          way;
      int          target;
      logic [29:0] evicted [2];
      way    = model.m_find(model.line_address(12 + k, 6 + k, 0));
      target = model.split_target(6 + k, way);
      scenario(way >= 0 && target >= 0 && !model.m_empty(6 + k, target), "split target holds lines");
      evicted[0] = model.way_line(6 + k, target, 0);
      evicted[1] = model.way_line(6 + k, target, 1);
      victim_hold_low = 1'b1;
      grow(model.line_address(12 + k, 6 + k, 0));
      if (k == 0) begin
        read(evicted[0]);
        write(evicted[1], model.random_line());
      end else begin
        request(OP_INVALIDATE, evicted[1]);
        fill(evicted[0], ST_E, model.compressible_line());
        read(evicted[0]);
      end
      wait_cycles(120);
      victim_hold_low = 1'b0;
      drain();
    end

    // victim_ready low: evicted lines wait in the victim queue while their
    // own read, write, fill and invalidate arrive
    victim_hold_low = 1'b1;
    fill(model.line_address(40, 0, 0), ST_E, model.make_line(RAW));
    wait_cycles(40);
    scenario(model.victim_expected.size() == 2, "a pair waits in the victim queue");
    queued = model.victim_expected[0].addr;
    read(queued);
    write(model.victim_expected[1].addr, model.random_line());
    request(OP_INVALIDATE, queued);
    fill(queued, ST_E, model.make_line(2));
    read(queued);
    read(lines[0]);
    wait_cycles(200);
    victim_hold_low = 1'b0;
    drain();

    victim_hold_low = 1'b1;
    fill(model.line_address(41, 1, 1), ST_E, model.make_line(RAW));
    fill(model.line_address(42, 2, 1), ST_E, model.make_line(RAW));
    wait_cycles(40);
    scenario(model.victim_expected.size() == 4, "four victims wait in the victim queue");
    request(OP_INVALIDATE, model.victim_expected[0].addr);
    fill(model.victim_expected[1].addr, ST_M, model.compressible_line());
    read(model.victim_expected[2].addr);
    request(OP_DOWNGRADE, model.victim_expected[3].addr);
    write(lines[20], model.random_line());
    read(lines[21]);
    wait_cycles(300);
    victim_hold_low = 1'b0;
    drain();

    // writes and snoops mixed behind a full victim queue, then released
    victim_hold_low = 1'b1;
    fill(model.line_address(43, 3, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(44, 4, 0), ST_E, model.make_line(RAW));
    for (int i = 0; i < 30; i++) begin
      case (i % 4)
        0: write(lines[$urandom_range(lines.size() - 1, 0)], model.any_line(), random_be());
        1: request(OP_INVALIDATE, lines[$urandom_range(lines.size() - 1, 0)]);
        2: request(OP_DOWNGRADE, lines[$urandom_range(lines.size() - 1, 0)]);
        default: read(lines[$urandom_range(lines.size() - 1, 0)]);
      endcase
    end
    wait_cycles(400);
    victim_hold_low = 1'b0;
    drain();

    // a full victim queue freed one entry at a time, with victim_ready
    // then held high from each cycle of the last fill's pushes
    for (int delay = 0; delay < 10; delay++)
      victim_room_after_transfer(8 + 3 * delay, delay);

    victims_in_ring(52);
    victim_room_after_one_transfer(56);

    // long low and high stretches of both ready inputs under random traffic
    traffic_first_set = 0;
    traffic_sets      = 8;
    traffic_tags      = 14;
    fork
      random_traffic(1200, 35, 20, 15);
      begin
        for (int i = 0; i < 12; i++) begin
          victim_hold_low = (i % 3 != 2);
          rsp_hold_low    = (i % 4 == 1);
          wait_cycles(150 + 20 * (i % 5));
        end
        victim_hold_low = 1'b0;
        rsp_hold_low    = 1'b0;
      end
    join
    victim_hold_low = 1'b0;
    rsp_hold_low    = 1'b0;
    rsp_ready_pct     = 50;
    victim_ready_pct  = 30;
    random_traffic(600, 35, 20, 15);
    rsp_ready_pct     = 100;
    victim_ready_pct  = 100;
    drain();
  endtask

  // The rate rule, the split engine and the victim entries hold back fills
  // and WRITEs only. Read hits behind a WRITE and beside a full victim queue
  // must still be answered 7 cycles after acceptance, while a WRITE waits
  // until two victim entries are free.
  task automatic reads_beside_write_rules(int first_set);
    for (int s = 0; s < 4; s++)
      fill_pairs(first_set + s, 10, 8, ST_M);
    drain();

    // behind a WRITE to a pair that still fits, which claims the split engine
    restart_measure();
    measure_hits = 1'b1;
    write(model.line_address(10, first_set, 0), model.compressible_line());
    for (int i = 1; i <= 4; i++)
      read(model.line_address(10 + i, first_set + 1 + (i % 3), i % 2));
    drain();
    measure_hits = 1'b0;
    check_latency("WRITE and read hits behind it", 5);

    // two fills evict a pair each while victim_ready is low
    victim_hold_low = 1'b1;
    fill(model.line_address(30, first_set + 2, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(30, first_set + 3, 0), ST_E, model.make_line(RAW));
    wait_accepted();
    wait_cycles(20);
    scenario(model.victim_expected.size() == 4, "four victims wait in the victim queue");

    restart_measure();
    measure_hits = 1'b1;
    for (int i = 0; i < 4; i++)
      read(model.line_address(10 + i, first_set + 1, i % 2));
    write(model.line_address(14, first_set + 1, 0), model.compressible_line());
    wait_cycles(40);
    measure_hits = 1'b0;
    check_latency("read hits with the victim queue full", 4);
    if (model.rsp_expected.size() == 0)
      fail("a WRITE was answered while no two victim entries were free");
    victim_hold_low = 1'b0;
    drain();
  endtask

  // Three fills each evict a pair while victim_ready is low, and the third
  // waits for room behind the first four victims. victim_ready is then high
  // for one cycle twice, and from release_delay cycles after the second
  // transfer on, so that over the sweep an entry leaves between the third
  // fill's two pushes. Every victim must leave once, in order.
  task automatic victim_room_after_transfer(int first_set, int release_delay);
    int seen;

    for (int i = 0; i < 3; i++)
      fill_pairs(first_set + i, 10, 8, ST_M);
    drain();

    victim_hold_low = 1'b1;
    for (int i = 0; i < 3; i++)
      fill(model.line_address(50, first_set + i, 0), ST_E, model.make_line(RAW));
    wait_accepted();
    wait_cycles(30);
    scenario(model.victim_expected.size() == 6, "three pairs evicted");

    for (int pulse = 0; pulse < 2; pulse++) begin
      seen = victim_count;
      victim_hold_low = 1'b0;
      wait_cycles(1);
      victim_hold_low = 1'b1;
      scenario(victim_count == seen + 1, "one victim transfer per pulse");
      wait_cycles((pulse == 0) ? 16 : release_delay);
    end
    victim_hold_low = 1'b0;
    drain();
  endtask

  // With victim_ready low, victims behind the two port slots wait in the
  // ring. A line whose tentative victim was dropped there is still a plain
  // hit, and a READ of a line whose victim waits there is not answered.
  task automatic victims_in_ring(int first_set);
    int          partner_way;
    int          way;
    int          seen;
    logic [29:0] dropped [2];

    for (int i = 0; i < 4; i++)
      fill_pairs(first_set + i, 10, 8, ST_E);
    drain();

    // partner left alone and made most recent, so the allocation way differs
    request(OP_INVALIDATE, model.line_address(10, first_set + 1, 1));
    read(model.line_address(10, first_set + 1, 0));
    drain();
    partner_way = model.m_find(model.line_address(10, first_set + 1, 0));
    way         = model.m_choose(first_set + 1, model.m_enabled());
    scenario(way != partner_way && model.m_lines_in(first_set + 1) == 15 &&
             model.m_state[first_set + 1][way][0] != ST_I && model.m_state[first_set + 1][way][1] != ST_I,
             "allocation way of the pairing fill holds a pair");
    dropped[0] = model.way_line(first_set + 1, way, 0);
    dropped[1] = model.way_line(first_set + 1, way, 1);

    // a pair fills both port slots, then the pairing fill drops its victims
    seen = victim_count;
    victim_hold_low = 1'b1;
    fill(model.line_address(30, first_set, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(10, first_set + 1, 1), ST_E, model.compressible_line());
    wait_accepted();
    wait_cycles(30);
    scenario(model.victim_expected.size() == 2 && victim_count == seen &&
             model.m_find(model.line_address(10, first_set + 1, 1)) == partner_way,
             "a pair waits at the port and the fill pairs");

    restart_measure();
    measure_hits = 1'b1;
    read(dropped[0]);
    read(dropped[1]);
    wait_cycles(40);
    measure_hits = 1'b0;
    check_latency("read hits on lines whose tentative victims were dropped in the ring", 2);
    victim_hold_low = 1'b0;
    drain();

    // two pairs evicted: the second waits in the ring
    victim_hold_low = 1'b1;
    fill(model.line_address(30, first_set + 2, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(30, first_set + 3, 0), ST_E, model.make_line(RAW));
    wait_accepted();
    wait_cycles(30);
    scenario(model.victim_expected.size() == 4, "four victims wait in the victim queue");
    read(model.victim_expected[2].addr);
    read(model.victim_expected[3].addr);
    wait_cycles(60);
    if (model.rsp_expected.size() != 2)
      fail("a READ was answered while its line waited in the victim queue behind the port slots");
    victim_hold_low = 1'b0;
    drain();
  endtask

  // Five victims fill the queue with victim_ready low, and a fill that
  // evicts a pair waits. One transfer leaves a single entry free, so the
  // fill must go on waiting. Every victim must leave once, in order.
  task automatic victim_room_after_one_transfer(int first_set);
    int seen;

    for (int t = 0; t < WAYS; t++)
      fill(model.line_address(10 + t, first_set, 0), ST_E, model.make_line(RAW));
    for (int i = 1; i < 4; i++)
      fill_pairs(first_set + i, 10, 8, ST_M);
    drain();

    // a pair, a single line and a pair
    seen = victim_count;
    victim_hold_low = 1'b1;
    fill(model.line_address(50, first_set + 1, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(50, first_set, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(50, first_set + 2, 0), ST_E, model.make_line(RAW));
    wait_accepted();
    wait_cycles(30);
    fill(model.line_address(50, first_set + 3, 0), ST_E, model.make_line(RAW));
    wait_accepted();
    wait_cycles(30);
    scenario(model.victim_expected.size() == 7 && victim_count == seen, "five victims queued and a pair behind them");

    victim_hold_low = 1'b0;
    wait_cycles(1);
    victim_hold_low = 1'b1;
    scenario(victim_count == seen + 1, "one victim transfer");
    wait_cycles(30);
    victim_hold_low = 1'b0;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: way_disable
  // --------------------------------------------------------------------------

  task automatic test_way_disable();
    address_list_t lines;
    int            taken;
    bit            streaming;
    longint        stream_end;
    logic [31:0]   value;
    logic          err;
    int            bound;
    int            worst;
    int            least;
    int            steps;

    start_bench();
    reg_check_model(REG_WAY_DISABLE);

    // lines in every way of some sets, then a flush of ways 0 and 2
    for (int s = 0; s < 6; s++)
      for (int t = 0; t < 8; t++)
        fill(model.line_address(t, s, t % 2), (t % 2) ? ST_M : ST_E, (t < 3) ? model.compressible_line() : model.make_line(RAW));
    fill(model.line_address(2, 0, 1), ST_M, model.compressible_line());
    drain();
    for (int s = 0; s < 6; s++)
      model.lines_of_set(s, lines);
    set_way_disable(8'h05);
    reg_check_model(REG_WAY_DISABLE);
    read_list(lines);
    drain();

    // allocation and pairing skip the disabled ways
    for (int s = 0; s < 6; s++) begin
      fill(model.line_address(20, s, 0), ST_E, model.compressible_line());
      fill(model.line_address(20, s, 1), ST_E, model.compressible_line());
      fill(model.line_address(21, s, 0), ST_E, model.make_line(RAW));
    end
    drain();
    for (int s = 0; s < 6; s++)
      read_set(s);
    drain();

    // errors change nothing
    reg_write(REG_WAY_DISABLE, 32'hFF, 1'b1);
    reg_check_model(REG_WAY_DISABLE);

    // a write while FLUSH_BUSY: the walk waits on a full victim queue
    for (int s = 10; s < 20; s++)
      fill_pairs(s, 30, 8, ST_M);
    drain();
    victim_hold_low = 1'b1;
    reg_write(REG_WAY_DISABLE, 32'h0D, 1'b0);
    reg_check(REG_STATUS, 32'h2, 1'b0);
    reg_write(REG_WAY_DISABLE, 32'h00, 1'b1);
    reg_write(REG_WAY_DISABLE, 32'h2D, 1'b1);
    reg_check(REG_WAY_DISABLE, 32'h0D, 1'b0);
    wait_cycles(100);
    victim_hold_low = 1'b0;
    wait_flush(20000, taken);
    drain();
    reg_check_model(REG_WAY_DISABLE);
    for (int s = 10; s < 20; s++)
      read_set(s);
    drain();

    // enabling ways starts no walk, and the ways take fills again
    set_way_disable(8'h80);
    for (int s = 10; s < 14; s++)
      for (int t = 0; t < 6; t++)
        fill(model.line_address(50 + t, s, 0), ST_E, model.make_line(RAW));
    drain();
    for (int s = 10; s < 14; s++)
      read_set(s);
    drain();

    // a flush finishes in bounded time under back-to-back read hits; the
    // hits stay out of the flushed way, whose lines the walk takes at an
    // unknown point
    set_way_disable(8'h00);
    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int s = 0; s < SETS; s++) begin
      if (model.m_empty(s, 0))
        fill(model.line_address(60, s, 0), ST_M, model.make_line(RAW));
      fill(model.line_address(61, s, 1), ST_E, model.compressible_line());
    end
    drain();
    lines.delete();
    for (int s = 0; s < SETS; s++)
      for (int w = 1; w < WAYS; w++)
        for (int u = 0; u < 2; u++)
          if (model.m_state[s][w][u] != ST_I)
            lines.push_back(model.way_line(s, w, u));
    streaming = 1'b1;
    stream_end = 0;
    bound = FLUSH_STEP_BOUND * 64 + 7 + FLUSH_MARGIN;
    victim_log.delete();
    log_victims = 1'b1;
    fork
      begin
        while (streaming) begin
          if (req_q.size() < 4)
            read(lines[$urandom_range(lines.size() - 1, 0)]);
          else
            @(sampled);
        end
        stream_end = cycle;
      end
      begin
        wait_cycles(50);
        reg_write(REG_WAY_DISABLE, 32'h01, 1'b0);
        wait_flush(bound, taken);
        $display("FIGURE flush_cycles %0d", taken);
        wait_cycles(30);
        streaming = 1'b0;
      end
    join
    drain();
    log_victims = 1'b0;

    // Every step waits behind the read stream until it has waited 16
    // cycles and then issues, so adjacent steps issue 17 cycles apart.
    step_waits(worst, least, steps);
    $display("INFO flush steps %0d to %0d cycles apart under read hits", least, worst);
    scenario(steps == SETS - 1, "a flush victim from every set");
    if (least != PRIORITY_WAIT + 1 || worst != PRIORITY_WAIT + 1)
      fail($sformatf("flush steps %0d to %0d cycles apart under read hits, expected %0d", least, worst, PRIORITY_WAIT + 1));

    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));
    set_way_disable(8'h00);

    // flush step of set 0 against a WRITE, a fill and a split in flight
    for (int kind = 0; kind < 4; kind++) begin
      int outcomes [2];
      outcomes = '{0, 0};
      for (int lead = -6; lead <= 30; lead += 2)
        flush_race(kind, lead, outcomes);
      $display("INFO flush race %0d: step first %0d times, operation first %0d times", kind, outcomes[0], outcomes[1]);
      scenario(outcomes[0] > 0 && outcomes[1] > 0, "both orders of a flush step and an operation");
    end
  endtask

  // Way 1 of set 0 holds the clean line X, and a WAY_DISABLE write of way 1
  // meets operations on set 0: a WRITE of X (kind 0), a fill of X in M
  // (kind 1), or either behind a growing WRITE of A in way 0 that splits
  // (kinds 2 and 3), which start lead cycles after the write. The step and
  // each operation may take effect in either order, and X must leave
  // exactly once, with the data of that order.
  task automatic flush_race(int kind, int lead, inout int outcomes [2]);
    logic [29:0]  a;
    logic [29:0]  x;
    logic [511:0] old_x;
    logic [511:0] new_x;
    logic [31:0]  unused;
    logic         err;
    bit           done;
    int           taken;
    bit           step_first;
    response_t    r;
    victim_t      v;

    start_bench();
    a = model.line_address(10, 0, 0);
    x = model.line_address(20, 0, 0);
    old_x = model.make_line(RAW);
    new_x = model.make_line(RAW);
    fill(a, ST_E, model.make_line(2));
    fill(a ^ 30'h1, ST_M, model.make_line(4));
    fill(x, ST_E, old_x);
    fill(model.line_address(21, 0, 0), ST_M, model.make_line(RAW));
    drain();
    scenario(model.m_find(a) == 0 && model.m_find(a ^ 30'h1) == 0 && model.m_find(x) == 1, "pair in way 0, X in way 1");

    rsp_observed.delete();
    victim_observed.delete();
    model.unordered     = 1'b1;
    model.loose_victims = 1'b1;
    model.m_disable     = 8'h02;
    model.m_flush(8'h02);
    model.loose_victims = 1'b0;
    fork
      begin
        wait_cycles((lead < 0) ? -lead : 0);
        apb_access(1'b1, REG_WAY_DISABLE, 32'h02, unused, err, done);
        if (!done || err !== 1'b0)
          fail("WAY_DISABLE write against traffic failed");
      end
      begin
        wait_cycles((lead > 0) ? lead : 0);
        if (kind >= 2)
          grow(a);
        loose_requests = 1'b1;
        if (kind % 2 == 0)
          write(x, new_x);
        else
          fill(x, ST_M, new_x);
        loose_requests = 1'b0;
        wait_accepted();
      end
    join
    wait_flush(2000, taken);
    drain();
    model.unordered = 1'b0;
    loose_requests = 1'b1;
    read(x);
    loose_requests = 1'b0;
    if (kind >= 2) begin
      read(a);
      read(a ^ 30'h1);
    end
    drain();

    // judge the order from the victim of X
    if (victim_observed.size() != 1 || victim_observed[0].addr != x) begin
      fail($sformatf("flush race %0d at %0d: X left %0d times", kind, lead, victim_observed.size()));
      return;
    end
    v = victim_observed[0];
    step_first = v.data == old_x;
    if (step_first) begin
      if (v.dirty !== 1'b0)
        fail($sformatf("flush race %0d at %0d: X left dirty with its old data", kind, lead));
    end else if (v.data !== new_x || v.dirty !== 1'b1)
      fail($sformatf("flush race %0d at %0d: X left with dirty %0d and data\n  got      %h\n  old      %h\n  new      %h",
                     kind, lead, v.dirty, v.data, old_x, new_x));
    outcomes[step_first ? 0 : 1]++;

    // the WRITE hits only if it came before the step; the final READ finds
    // X only where a fill after the step placed it anew
    foreach (rsp_observed[i]) begin
      r = rsp_observed[i];
      if (r.op == OP_WRITE) begin
        if (step_first && (r.hit !== 1'b0 || r.state !== ST_I))
          fail($sformatf("flush race %0d at %0d: WRITE hit %b state %0d, but X left with its old data", kind, lead, r.hit, r.state));
        if (!step_first && (r.hit !== 1'b1 || r.state !== ST_E))
          fail($sformatf("flush race %0d at %0d: WRITE hit %b state %0d, but X left with its data", kind, lead, r.hit, r.state));
        if (step_first && r.seen_cycle <= v.seen_cycle)
          fail($sformatf("flush race %0d at %0d: WRITE missed before X left", kind, lead));
      end else if (kind % 2 == 1 && step_first) begin
        if (r.hit !== 1'b1 || r.state !== ST_M || r.data !== new_x)
          fail($sformatf("flush race %0d at %0d: X filled after the step, READ hit %b state %0d", kind, lead, r.hit, r.state));
      end else if (r.hit !== 1'b0 || r.state !== ST_I)
        fail($sformatf("flush race %0d at %0d: X still present after the walk, READ hit %b state %0d", kind, lead, r.hit, r.state));
    end
    scenario(rsp_observed.size() == 1 + (kind % 2 == 0), "loose responses seen");

    // a second walk of way 1 must find nothing left behind
    reg_write(REG_WAY_DISABLE, 32'h00, 1'b0);
    reg_write(REG_WAY_DISABLE, 32'h02, 1'b0);
    wait_flush(2000, taken);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [11:0]   bad [10] = '{12'h010, 12'h014, 12'h01C, 12'h040, 12'h100, 12'hFFC, 12'h001, 12'h002, 12'h023, 12'h80C};
    address_list_t lines;
    int            total [WAYS];
    int            first [WAYS];
    bit            busy;

    // STATUS read while the tags are being initialized
    core_reset_request = 1'b1;
    apb_reset_request  = 1'b1;
    wait_cycles(12);
    apb_reset_request  = 1'b0;
    wait_cycles(8);
    fork
      begin
        wait_cycles(1);
        core_reset_request = 1'b0;
      end
      reg_check(REG_STATUS, 32'h1, 1'b0);
    join
    wait_ready(400);
    reg_check(REG_STATUS, 32'h0, 1'b0);
    check_id();
    reg_check(REG_CTRL, 32'h0, 1'b0);
    reg_check_model(REG_WAY_DISABLE);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));

    // offsets outside the map and writes to read-only registers
    foreach (bad[i]) begin
      reg_check(bad[i], 32'h0, 1'b1);
      reg_write(bad[i], 32'h0000_00FF, 1'b1);
    end
    reg_write(REG_ID, 32'h1234_5678, 1'b1);
    reg_write(REG_STATUS, 32'h3, 1'b1);
    reg_write(REG_HIT_COUNT + 12'h8, 32'h5, 1'b1);
    check_id();

    // way mask values; each new mask waits for the walk of the one before
    set_way_disable(8'h81);
    reg_check_model(REG_WAY_DISABLE);
    set_way_disable(8'h7F);
    reg_check_model(REG_WAY_DISABLE);
    reg_write(REG_WAY_DISABLE, 32'hFF, 1'b1);
    reg_check_model(REG_WAY_DISABLE);
    reg_write(REG_WAY_DISABLE, 32'h100, 1'b0);
    reg_check(REG_WAY_DISABLE, 32'h0, 1'b0);

    // hit counters: way w gets w + 1 read hits, writes count, snoops do not
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 8; t++)
        fill(model.line_address(t, s, 0), (t % 2) ? ST_E : ST_S, model.make_line(RAW));
    drain();
    for (int w = 0; w < WAYS; w++)
      for (int i = 0; i <= w; i++)
        read(model.way_line(0, w, 0));
    write(model.way_line(1, 1, 0), model.random_line());
    write(model.way_line(1, 2, 0), model.random_line());
    write(model.way_line(1, 3, 0), model.random_line());
    request(OP_DOWNGRADE, model.way_line(1, 5, 0));
    request(OP_INVALIDATE, model.way_line(1, 6, 0));
    read(model.line_address(40, 1, 0));
    drain();
    reg_write(REG_CTRL, 32'h0, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));
    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));
    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));

    // a snapshot during streaming hits loses and doubles no hit
    for (int s = 0; s < 2; s++)
      model.lines_of_set(s, lines);
    busy = 1'b1;
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          while (req_q.size() > 4)
            @(sampled);
          read(lines[$urandom_range(lines.size() - 1, 0)]);
        end
        drain();
        busy = 1'b0;
      end
      begin
        wait_cycles(150);
        reg_write_unchecked_snapshot(first);
      end
    join
    for (int w = 0; w < WAYS; w++)
      total[w] = model.m_count[w];
    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++) begin
      logic [31:0] value;
      logic        err;
      reg_read(REG_HIT_COUNT + 12'(4 * w), value, err);
      if (err !== 1'b0 || value + first[w] != total[w])
        fail($sformatf("way %0d: hits %0d before and %0d after the snapshot, %0d made", w, first[w], value, total[w]));
    end
    for (int w = 0; w < WAYS; w++)
      model.m_snapshot[w] = 0;
    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));
  endtask

  // Snapshot under traffic: where the hits of the snapshot cycle fall is
  // only known from the counts, so they are read back rather than predicted.
  task automatic reg_write_unchecked_snapshot(output int first [WAYS]);
    logic [31:0] unused;
    logic        err;
    bit          done;
    apb_access(1'b1, REG_CTRL, 32'h1, unused, err, done);
    if (!done || err !== 1'b0)
      fail("SNAPSHOT write failed");
    for (int w = 0; w < WAYS; w++) begin
      reg_read(REG_HIT_COUNT + 12'(4 * w), unused, err);
      first[w] = unused;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: resets
  // --------------------------------------------------------------------------

  // Core reset pulsed a given number of clk cycles into an APB transfer
  task automatic reset_during_apb(bit write_access, int offset, int low_cycles = 2);
    logic [31:0] value;
    logic        err;
    bit          done;
    int          taken;
    fork
      apb_access(write_access, write_access ? REG_WAY_DISABLE : REG_ID, 32'h0000_0024, value, err, done);
      begin
        wait_cycles(offset);
        core_reset(low_cycles);
      end
    join
    wait_ready(400);
    if (!done)
      fail("APB transfer lost across a core reset");
    else if (err !== 1'b0)
      fail($sformatf("APB %s across a core reset at offset %0d completed with pslverr", write_access ? "write" : "read", offset));
    else if (!write_access && value !== model.id_value(model.lanes_seen))
      fail($sformatf("ID read across a core reset at offset %0d returned %h", offset, value));
    if (write_access) begin
      reg_read(REG_WAY_DISABLE, value, err);
      if (value !== 32'h0 && value !== 32'h24)
        fail($sformatf("WAY_DISABLE %h after a write across a core reset", value));
      model.m_disable = value[7:0];
      wait_flush(2000, taken);
      reg_write(REG_WAY_DISABLE, 32'h0, 1'b0);
      wait_flush(2000, taken);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic        err;
    bit          done;
    bit          running;
    realtime     reset_start;
    realtime     reset_end;

    start_bench();
    check_id();

    // core reset alone in mid-traffic, then an access in the first cycle
    traffic_first_set = 0;
    traffic_sets      = 6;
    traffic_tags      = 10;
    rsp_ready_pct     = 80;
    victim_ready_pct  = 60;
    for (int k = 0; k < 3; k++) begin
      set_way_disable(8'h10);
      random_traffic(150 + 40 * k, 40, 20, 10);
      wait_cycles(3 + k);
      core_reset_request = 1'b1;
      wait_cycles(2 + k);
      req_q.delete();
      fill_q.delete();
      req_shown  = 1'b0;
      fill_shown = 1'b0;
      read(model.line_address(1, 1, 0));
      fill(model.line_address(1, 1, 0), ST_M, model.make_line(2));
      read(model.line_address(1, 1, 0));
      core_reset_request = 1'b0;
      reg_check(REG_STATUS, 32'h1, 1'b0);
      drain();
      reg_check_model(REG_WAY_DISABLE);
      reg_check_model(REG_HIT_COUNT);
      random_traffic(200, 40, 20, 10);
      drain();
    end
    rsp_ready_pct    = 100;
    victim_ready_pct = 100;

    // core reset in the middle of a flush walk
    for (int s = 0; s < 24; s++)
      fill_pairs(s, 40, 5, ST_M);
    drain();
    reg_write(REG_WAY_DISABLE, 32'h0000_0018, 1'b0);
    wait_cycles(20);
    core_reset(3);
    wait_ready(400);
    reg_check_model(REG_WAY_DISABLE);
    reg_check(REG_STATUS, 32'h0, 1'b0);

    // APB reset alone in mid-traffic: the core carries on, registers stay
    set_way_disable(8'h42);
    running = 1'b1;
    fork
      begin
        random_traffic(400, 40, 20, 10);
        drain();
        running = 1'b0;
      end
      begin
        wait_cycles(30);
        fork
          apb_access(1'b0, REG_ID, '0, value, err, done);
          begin
            wait_cycles(6);
            apb_reset(3);
          end
        join
        reg_check_model(REG_WAY_DISABLE);
        check_id();
        apb_reset(2);
        reg_check_model(REG_WAY_DISABLE);
        fork
          apb_access(1'b1, REG_CTRL, 32'h0, value, err, done);
          begin
            wait_cycles(12);
            apb_reset(2);
          end
        join
        check_id();
        reg_check(REG_STATUS, 32'h0, 1'b0);
      end
    join
    set_way_disable(8'h00);

    // core reset at each phase of an APB read and write
    for (int offset = 0; offset < 36; offset += 3) begin
      reset_during_apb(1'b0, offset);
      reset_during_apb(1'b1, offset + 1);
    end

    // a WAY_DISABLE write that arrives in core reset is done after it,
    // during initialization: it records the mask and starts no walk
    for (int s = 0; s < 8; s++)
      fill_pairs(s, 10, 8, ST_M);
    drain();
    core_reset_request = 1'b1;
    wait_cycles(4);
    reset_start = $realtime;
    fork
      begin
        apb_access(1'b1, REG_WAY_DISABLE, 32'h0F, value, err, done);
        if (done && $realtime < reset_end)
          fail("pready rose for an access made in core reset");
      end
      begin
        reset_end = 1.0e9;
        wait_cycles(40);
        reset_end = $realtime;
        core_reset_request = 1'b0;
      end
    join
    if (!done || err !== 1'b0)
      fail("WAY_DISABLE write made in core reset failed");
    model.m_disable = 8'h0F;
    wait_ready(400);
    reg_check(REG_STATUS, 32'h0, 1'b0);
    reg_check_model(REG_WAY_DISABLE);
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 6; t++)
        fill(model.line_address(20 + t, s, 0), ST_E, model.make_line(RAW));
    drain();
    for (int s = 0; s < 4; s++)
      read_set(s);
    drain();
    set_way_disable(8'h00);

    apb_reset_against_acknowledge();
    for (int k = 0; k < 2; k++)
      reset_mid_walk(12 + 40 * k);
  endtask

  // presetn pulsed at each point of an access, including those in which the
  // core holds its acknowledge, and a new access at once. The new access
  // must return its own register, and its request waits until the
  // acknowledge synchronizer, reset to 1, has read 0: two pclk edges more
  // than an access in normal operation.
  task automatic apb_reset_against_acknowledge();
    logic [31:0] value;
    logic        err;
    bit          done;
    logic [11:0] first;
    logic [11:0] second;
    logic [31:0] expected;
    int          normal;

    set_way_disable(8'h24);
    normal = 1 << 30;
    for (int i = 0; i < 4; i++) begin
      reg_check_model((i % 2) ? REG_WAY_DISABLE : REG_ID);
      if (apb_wait_states < normal)
        normal = apb_wait_states;
    end
    $display("INFO APB access: %0d wait states", normal);

    for (int offset = 0; offset < 40; offset++) begin
      first  = (offset % 2) ? REG_WAY_DISABLE : REG_ID;
      second = (offset % 2) ? REG_ID : REG_WAY_DISABLE;
      fork
        apb_access(1'b0, first, '0, value, err, done);
        begin
          wait_cycles(offset);
          apb_reset(1);
        end
      join
      void'(model.reg_expected(second, expected));
      apb_access(1'b0, second, '0, value, err, done);
      if (!done || err !== 1'b0)
        fail($sformatf("access after presetn at offset %0d failed", offset));
      else if (value !== expected)
        fail($sformatf("read of %h after presetn at offset %0d returned %h, expected %h", second, offset, value, expected));
      else if (apb_wait_states < normal + 2)
        fail($sformatf("access after presetn at offset %0d took %0d wait states, an access normally %0d",
                       offset, apb_wait_states, normal));
    end
    set_way_disable(8'h00);
  endtask

  // Core reset in the middle of a flush walk. Every set is then empty, and
  // the next walk starts at set 0 and evicts the lines of its way in all
  // 64 sets, in set order.
  task automatic reset_mid_walk(int delay, int low_cycles = 3);
    address_list_t earlier;
    address_list_t later;

    for (int s = 0; s < SETS; s++) begin
      fill(model.line_address(70, s, 0), ST_M, model.make_line(RAW));
      fill(model.line_address(71, s, 1), ST_E, model.compressible_line());
      fill(model.line_address(72, s, 0), ST_M, model.compressible_line());
    end
    drain();
    for (int s = 0; s < SETS; s++)
      model.lines_of_set(s, earlier);
    reg_write(REG_WAY_DISABLE, 32'h0000_0006, 1'b0);
    wait_cycles(delay);
    core_reset(low_cycles);
    wait_ready(400);
    reg_check(REG_STATUS, 32'h0, 1'b0);
    reg_check_model(REG_WAY_DISABLE);
    read_list(earlier);
    drain();

    for (int s = 0; s < SETS; s++) begin
      fill(model.line_address(73, s, 1), ST_M, model.make_line(RAW));
      fill(model.line_address(74, s, 0), ST_E, model.make_line(RAW));
    end
    drain();
    for (int s = 0; s < SETS; s++)
      scenario(!model.m_empty(s, 1), "a line in way 1 of every set");
    set_way_disable(8'h02);
    for (int s = 0; s < SETS; s++)
      model.lines_of_set(s, later);
    read_list(later);
    read_list(earlier);
    for (int s = 0; s < SETS; s++)
      read(model.line_address(74, s, 0));
    drain();
    set_way_disable(8'h00);
  endtask

  // --------------------------------------------------------------------------
  // Tests: reset_pulse and reset_pulse_idle
  // --------------------------------------------------------------------------

  // Port activity at the first low edge of the last watched reset, and
  // whether a request and a fill were offered at every edge of its walk
  bit     flight_response = 1'b0;
  bit     flight_victim   = 1'b0;
  bit     flight_request  = 1'b0;
  bit     flight_fill     = 1'b0;
  bit     offered_request = 1'b0;
  bit     offered_fill    = 1'b0;

  // Holds rst_n low for low_cycles edges from the next edge on and watches
  // the ports until the walk has ended, while STATUS is polled. A nonzero
  // walk_mask is written to WAY_DISABLE during the walk first. Returns the
  // edge that set req_ready, counting the first edge that samples rst_n high
  // as edge 1. The caller must resume from a sample, so that the first low
  // edge is the next one.
  task automatic watched_reset(int low_cycles, logic [7:0] walk_mask, output int ready_edge);
    int     resets_before;
    longint rise_cycle;
    bit     watching;
    int     high;

    resets_before = reset_count;
    rise_cycle    = -1;
    ready_edge    = -1;
    watching      = 1'b1;
    core_reset_request = 1'b1;
    fork
      begin
        for (int k = 0; watching; k++) begin
          @(sampled);
          if (k == low_cycles - 1)
            core_reset_request = 1'b0;

          // Sample k shows the outputs of release edge high and offers the
          // inputs of release edge high + 1
          high = k - low_cycles;

          // state at the first low edge
          if (k == 0) begin
            if (reset_count != resets_before + 1)
              fail("bench: watched_reset did not start at the next edge");
            flight_response = rsp_valid === 1'b1;
            flight_victim   = victim_valid === 1'b1;
            flight_request  = last_request_cycle >= cycle - HIT_LATENCY || (req_shown && req_ready === 1'b1);
            flight_fill     = last_fill_cycle >= cycle - HIT_LATENCY || (fill_shown && fill_ready === 1'b1);
          end

          // nothing presented from the first low edge to the end of the walk
          if (k > 0 && high <= 0 && (rsp_valid !== 1'b0 || victim_valid !== 1'b0))
            fail($sformatf("%0d-cycle core reset: rsp_valid %b victim_valid %b after low edge %0d",
                           low_cycles, rsp_valid, victim_valid, k - 1));
          if (high > 0 && high <= INIT_READY_EDGE && (rsp_valid !== 1'b0 || victim_valid !== 1'b0))
            fail($sformatf("%0d-cycle core reset: rsp_valid %b victim_valid %b after release edge %0d",
                           low_cycles, rsp_valid, victim_valid, high));

          if (high >= 1 && ready_edge < 0 && (req_ready === 1'b1 || fill_ready === 1'b1)) begin
            ready_edge = high;
            rise_cycle = cycle;
          end

          // a request and a fill offered from release edge 1 on are taken at
          // the first edge after the walk
          if (high == 0) begin
            offered_request = 1'b1;
            offered_fill    = 1'b1;
          end
          if (high >= 0 && high <= INIT_READY_EDGE) begin
            offered_request &= req_shown || last_request_cycle == cycle;
            offered_fill    &= fill_shown || last_fill_cycle == cycle;
          end
          if (high == INIT_READY_EDGE) begin
            if (offered_request && last_request_cycle != cycle)
              fail($sformatf("%0d-cycle core reset: a request offered through the walk was not accepted at release edge %0d",
                             low_cycles, INIT_READY_EDGE + 1));
            if (offered_fill && last_fill_cycle != cycle)
              fail($sformatf("%0d-cycle core reset: a fill offered through the walk was not accepted at release edge %0d",
                             low_cycles, INIT_READY_EDGE + 1));
          end

          if ((rise_cycle >= 0 && cycle >= rise_cycle + 4) || high > 4 * INIT_READY_EDGE)
            watching = 1'b0;
        end
        if (ready_edge < 0)
          fail($sformatf("%0d-cycle core reset: req_ready and fill_ready never rose", low_cycles));
      end

      // INIT_BUSY in every read completed before the ports are ready, and
      // clear in reads started after it. FLUSH_BUSY never, since a
      // WAY_DISABLE write during initialization starts no walk.
      begin
        logic [31:0] value;
        logic        err;
        bit          started_after;
        int          during;

        wait_cycles(1);
        if (walk_mask != 8'h00)
          reg_write(REG_WAY_DISABLE, {24'h0, walk_mask}, 1'b0);
        during = 0;
        do begin
          started_after = rise_cycle >= 0;
          reg_read(REG_STATUS, value, err);
          if (err !== 1'b0 || $isunknown(value))
            fail($sformatf("%0d-cycle core reset: STATUS read %h pslverr %b", low_cycles, value, err));
          else if (value[1] !== 1'b0)
            fail($sformatf("%0d-cycle core reset: STATUS %h, FLUSH_BUSY set after the reset", low_cycles, value));
          else if (rise_cycle < 0 && value[0] !== 1'b1)
            fail($sformatf("%0d-cycle core reset: STATUS %h, INIT_BUSY clear in a read completed during tag initialization",
                           low_cycles, value));
          else if (started_after && value[0] !== 1'b0)
            fail($sformatf("%0d-cycle core reset: STATUS %h, INIT_BUSY set in a read started after req_ready rose",
                           low_cycles, value));
          if (rise_cycle < 0)
            during++;
        end while (!started_after && (watching || rise_cycle >= 0));
        scenario(during > 0, "a STATUS read completed during tag initialization");
      end
    join
  endtask

  task automatic check_register_model();
    reg_check_model(REG_WAY_DISABLE);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));
  endtask

  // A disabled way that has been flushed, and hit counts in HIT_COUNTn
  task automatic registers_away_from_reset(logic [7:0] mask);
    bit counted;
    set_way_disable(mask);
    reg_write(REG_CTRL, 32'h1, 1'b0);
    counted = 1'b0;
    for (int w = 0; w < WAYS; w++)
      counted |= model.m_snapshot[w] != 0;
    scenario(counted, "hit counts held before the reset");
  endtask

  // Either the queues are backed up with a response and a victim presented,
  // or both input ports are ready with a request and a fill about to be shown
  function automatic bit traffic_in_flight(bit flowing);
    if (flowing)
      return req_ready === 1'b1 && fill_ready === 1'b1 && req_q.size() > 0 && fill_q.size() > 0 &&
             model.rsp_expected.size() >= 1;
    return rsp_valid === 1'b1 && victim_valid === 1'b1 && model.rsp_expected.size() >= 2 &&
           model.victim_expected.size() >= 2 && req_shown && fill_shown;
  endfunction

  // Reads the given lines and fills one more, then reads that
  task automatic offer_after(int cycles, address_list_t lines, logic [29:0] fill_addr);
    wait_cycles(cycles);
    read_list(lines);
    fill(fill_addr, ST_M, model.make_line(2));
    read(fill_addr);
  endtask

  // One-cycle core reset once responses, victims, requests and fills are in
  // flight. The lines present before it are read back and must miss. Even
  // rounds replace what the bench was offering at the reset edge, odd rounds
  // keep it and also write WAY_DISABLE during the walk.
  task automatic test_reset_pulse();
    address_list_t earlier;
    int            ready_edge;
    int            waited;
    bit            reached;
    bit            flowing;
    int            rounds_response;
    int            rounds_victim;
    int            rounds_request;
    int            rounds_fill;
    int            rounds_reached;
    logic [7:0]    masks [4] = '{8'h10, 8'h03, 8'h80, 8'h24};

    start_bench();
    check_id();
    traffic_first_set = 0;
    traffic_sets      = 6;
    traffic_tags      = 10;
    rounds_response   = 0;
    rounds_victim     = 0;
    rounds_request    = 0;
    rounds_fill       = 0;
    rounds_reached    = 0;

    for (int k = 0; k < 12; k++) begin
      rsp_ready_pct    = 100;
      victim_ready_pct = 100;
      random_traffic(150, 40, 20, 10);
      drain();
      registers_away_from_reset(masks[k % 4]);

      // Traffic until everything is in flight at once. The other kind of
      // round is taken when this one's state has not come in 2000 cycles.
      flowing          = k % 3 == 2;
      rsp_ready_pct    = flowing ? 90 : 40 + 10 * (k % 4);
      victim_ready_pct = flowing ? 90 : 30 + 10 * (k % 3);
      reached = 1'b0;
      waited  = 0;
      while (!reached && waited < 4000) begin
        if (req_q.size() + fill_q.size() < 4)
          random_operation(40, 20, 10);
        else begin
          @(sampled);
          waited++;
          reached = (traffic_in_flight(flowing) || (waited > 2000 && traffic_in_flight(!flowing))) && waited > 20 + 7 * k;
        end
      end
      if (reached)
        rounds_reached++;
      else
        $display("INFO round %0d reset without every kind of transfer in flight", k);
      earlier.delete();
      for (int s = 0; s < traffic_sets; s++)
        model.lines_of_set(traffic_first_set + s, earlier);
      if (!k[0])
        earlier.shuffle();

      fork
        watched_reset(1, k[0] ? 8'h42 : 8'h00, ready_edge);
        begin
          wait_cycles(1);
          if (!k[0]) begin
            req_q.delete();
            fill_q.delete();
            req_shown  = 1'b0;
            fill_shown = 1'b0;
          end
          offer_after(0, earlier, model.line_address(1, 1, 0));
        end
      join
      rounds_response += flight_response;
      rounds_victim   += flight_victim;
      rounds_request  += flight_request;
      rounds_fill     += flight_fill;
      scenario(offered_request && offered_fill, "a request and a fill offered at every edge of the walk");

      drain();
      check_register_model();
      random_traffic(200, 40, 20, 10);
      rsp_ready_pct    = 100;
      victim_ready_pct = 100;
      drain();
      reg_write(REG_CTRL, 32'h1, 1'b0);
      check_register_model();
    end
    $display("INFO one-cycle core resets with a response %0d, a victim %0d, a request %0d, a fill %0d in flight, of 12",
             rounds_response, rounds_victim, rounds_request, rounds_fill);
    scenario(rounds_response > 0 && rounds_victim > 0 && rounds_request > 0 && rounds_fill > 0,
             "a response, a victim, a request and a fill in flight at the reset edge");

    // The random stream does not always bring every kind into flight at once
    // within its 4000 cycles, so half of the rounds must get there
    scenario(rounds_reached >= 6, $sformatf("every kind in flight in %0d of 12 rounds", rounds_reached));

    // one-cycle reset in a flush walk and at every phase of an APB access
    set_way_disable(8'h00);
    for (int k = 0; k < 2; k++)
      reset_mid_walk(12 + 40 * k, 1);
    for (int offset = 1; offset <= 36; offset++) begin
      reset_during_apb(1'b0, offset, 1);
      reset_during_apb(1'b1, offset, 1);
    end
  endtask

  // One-cycle core reset on an idle bank, again part way through the walk
  // that follows it, and a long reset, each with traffic offered from the
  // first cycle after it
  task automatic test_reset_pulse_idle();
    localparam int LONG_RESET_CYCLES = 16;
    address_list_t earlier;
    int            pulse_edge;
    int            again_edge;
    int            long_edge;

    start_bench();
    check_id();

    // lines, pseudo-LRU state and registers away from reset
    for (int s = 0; s < 16; s++)
      fill_pairs(s, 30, 8, ST_M);
    drain();
    for (int s = 0; s < 16; s += 3)
      read_set(s);
    drain();
    registers_away_from_reset(8'h81);
    for (int s = 0; s < 16; s++)
      model.lines_of_set(s, earlier);
    scenario(earlier.size() > 150, "lines present before the reset");

    // idle pulse, with a WAY_DISABLE write during the walk
    wait_cycles(20);
    fork
      watched_reset(1, 8'h18, pulse_edge);
      offer_after(1, earlier, model.line_address(1, 1, 0));
    join
    scenario(!(flight_response || flight_victim || flight_request || flight_fill), "an idle bank at the reset edge");
    scenario(offered_request && offered_fill, "a request and a fill offered at every edge of the walk");
    drain();
    check_register_model();

    // the same sets again, so that allocation follows the cleared trees
    for (int s = 0; s < 16; s++)
      fill_pairs(s, 50, 8, ST_E);
    for (int s = 0; s < 16; s += 2)
      for (int t = 0; t < 4; t++)
        fill(model.line_address(60 + t, s, 0), ST_M, model.make_line(RAW));
    drain();
    for (int s = 0; s < 16; s++)
      read_set(s);
    drain();
    reg_write(REG_CTRL, 32'h1, 1'b0);
    check_register_model();

    // a second pulse 30 cycles into the walk starts it again
    earlier.delete();
    for (int s = 0; s < 16; s++)
      model.lines_of_set(s, earlier);
    wait_cycles(1);
    core_reset(1);
    wait_cycles(30);
    fork
      watched_reset(1, 8'h00, again_edge);
      offer_after(1, earlier, model.line_address(2, 1, 0));
    join
    scenario(offered_request && offered_fill, "a request and a fill offered at every edge of the walk");
    drain();

    // long reset
    for (int s = 40; s < 48; s++)
      fill_pairs(s, 20, 8, ST_M);
    drain();
    earlier.delete();
    for (int s = 40; s < 48; s++)
      model.lines_of_set(s, earlier);
    wait_cycles(1);
    fork
      watched_reset(LONG_RESET_CYCLES, 8'h00, long_edge);
      offer_after(1, earlier, model.line_address(3, 40, 0));
    join
    scenario(offered_request && offered_fill, "a request and a fill offered at every edge of the walk");
    drain();
    check_register_model();

    if (pulse_edge != long_edge || again_edge != long_edge)
      fail($sformatf("req_ready set at release edge %0d after a one-cycle reset, %0d after one in the walk, %0d after %0d cycles",
                     pulse_edge, again_edge, long_edge, LONG_RESET_CYCLES));
    $display("FIGURE init_ready_edge_pulse %0d", pulse_edge);
    $display("FIGURE init_ready_edge_long %0d", long_edge);
  endtask

  // --------------------------------------------------------------------------
  // Test: model_cases
  // --------------------------------------------------------------------------

  // A^1 is held in S beside A, and the fill of B evicts the pair while a
  // fill of A^1 in M follows at once. The victim of A^1 carries its state
  // and data from before that fill, which then places A^1 anew.
  task automatic upgrade_crossing(int set, bit hold_victims, bit grown, bit read_early);
    logic [29:0] a;
    logic [29:0] b;
    int          way;
    a = model.line_address(10, set, 0);
    b = model.line_address(50, set, 0);
    fill_pairs(set, 10, 8, ST_M);
    drain();
    request(OP_DOWNGRADE, a ^ 30'h1);
    drain();
    way = model.m_find(a);
    scenario(way >= 0 && model.m_find(a ^ 30'h1) == way && model.m_state[set][way][1] == ST_S, "A^1 in S paired with A");
    steer_plru(set, way);
    scenario(model.m_choose(set, model.m_enabled()) == way, "the fill of B evicts the pair");

    victim_hold_low = hold_victims;
    fill(b, ST_E, model.compressible_line());
    fill(a ^ 30'h1, ST_M, grown ? model.make_line(RAW) : model.compressible_line());
    if (read_early)
      read(a ^ 30'h1);
    wait_accepted();
    if (!read_early)
      read(a ^ 30'h1);
    read(a);
    read(b);
    if (hold_victims) begin
      wait_cycles(40);
      scenario(model.find_victim(a ^ 30'h1) >= 0, "A^1 waits in the victim queue");
      victim_hold_low = 1'b0;
    end
    drain();
    scenario(model.m_state[set][model.m_find(a ^ 30'h1)][1] == ST_M, "A^1 placed anew in M");
  endtask

  // The growing WRITE or in-place fill of A splits while a WAY_DISABLE write
  // that leaves only A's way enabled lands before or after the split's S2.
  // Either way each line of the set leaves once with its data, so the
  // victims are expected in no order. The operation starts lead cycles
  // after the write, or before it when lead is negative.
  task automatic split_against_disable(bit by_fill, int lead);
    logic [29:0] a;
    logic [31:0] unused;
    logic        err;
    bit          done;
    int          taken;

    start_bench();
    a = model.line_address(10, 0, 0);
    fill(a, ST_E, model.make_line(2));
    fill(a ^ 30'h1, ST_M, model.make_line(4));
    fill_pairs(0, 20, 2, ST_M);
    fill(model.line_address(30, 0, 1), ST_M, model.make_line(RAW));
    fill(model.line_address(31, 0, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(32, 0, 0), ST_S, model.make_line(1));
    fill(model.line_address(33, 0, 1), ST_E, model.make_line(3));
    fill(model.line_address(34, 0, 0), ST_M, model.make_line(RAW));
    drain();
    scenario(model.m_find(a) == 0 && model.m_find(a ^ 30'h1) == 0 && model.m_lines_in(0) == 11, "set 0 full, pair in way 0");

    model.unordered = 1'b1;
    model.m_disable = 8'hFE;
    model.m_flush(8'hFE);
    fork
      begin
        wait_cycles((lead < 0) ? -lead : 0);
        apb_access(1'b1, REG_WAY_DISABLE, 32'hFE, unused, err, done);
        if (!done || err !== 1'b0)
          fail("WAY_DISABLE write around a split failed");
      end
      begin
        wait_cycles((lead > 0) ? lead : 0);
        if (by_fill)
          fill(a, ST_M, model.make_line(RAW));
        else
          grow(a);
        wait_accepted();
      end
    join
    wait_flush(4000, taken);
    drain();
    model.unordered = 1'b0;
    read(a);
    read(a ^ 30'h1);
    drain();
  endtask

  // Flush of way 0 under a stream of read hits at one per cycle; growing
  // WRITEs can be put into the stream just after chosen steps, so that the
  // next step finds its set held by a split. Returns the worst and least
  // wait of a step, measured between the flush victims of adjacent sets.
  task automatic flush_under_stream(int split_every, int bound, output int worst, output int least);
    address_list_t lines;
    bit            streaming;
    int            taken;
    int            injected;
    int            steps;

    for (int s = 0; s < SETS; s++) begin
      fill(model.line_address(60, s, 0), ST_M, model.make_line(RAW));
      fill(model.line_address(61, s, 0), ST_E, model.make_line(2));
      fill(model.line_address(61, s, 1), ST_E, model.make_line(4));
      fill(model.line_address(62, s, 0), ST_E, model.make_line(RAW));
      fill(model.line_address(63, s, 1), ST_S, model.compressible_line());
    end
    drain();
    for (int s = 0; s < SETS; s++)
      for (int w = 1; w < WAYS; w++)
        for (int u = 0; u < 2; u++)
          if (model.m_state[s][w][u] != ST_I)
            lines.push_back(model.way_line(s, w, u));
    scenario(lines.size() == 4 * SETS && model.m_lines_in(SETS - 1) == 5, "a dirty line in way 0 of every set");

    victim_log.delete();
    log_victims = 1'b1;
    streaming   = 1'b1;
    injected    = 0;
    fork
      begin
        while (streaming) begin
          if (req_q.size() < 4)
            read(lines[$urandom_range(lines.size() - 1, 0)]);
          else
            @(sampled);
        end
      end
      begin
        wait_cycles(50);
        reg_write(REG_WAY_DISABLE, 32'h01, 1'b0);
        wait_flush(bound, taken);
        $display("INFO flush of one way under read hits: %0d cycles", taken);
        wait_cycles(30);
        streaming = 1'b0;
      end
      begin
        int scanned;
        int set;
        scanned = 0;
        while (streaming && split_every > 0) begin
          @(sampled);
          while (scanned < victim_log.size()) begin
            set = victim_log[scanned].addr[6:1];
            scanned++;
            if (victim_log[scanned - 1].stream == STREAM_FLUSH && set + 1 < SETS && (set + 1) % split_every == 0) begin
              wait_cycles(injected % 6);
              grow(model.line_address(61, set + 1, injected % 2));
              injected++;
            end
          end
        end
      end
    join
    drain();
    log_victims = 1'b0;
    step_waits(worst, least, steps);
    scenario(steps == SETS - 1, "a flush victim from every set");
    if (split_every > 0)
      scenario(injected >= SETS / split_every - 1, "growing WRITEs in the stream");
    reg_write(REG_WAY_DISABLE, 32'h00, 1'b0);
  endtask

  // Step waits from the first flush victim of each set in the victim log
  task automatic step_waits(output int worst, output int least, output int steps);
    longint first [SETS];
    int     gap;
    for (int s = 0; s < SETS; s++)
      first[s] = -1;
    foreach (victim_log[i])
      if (victim_log[i].stream == STREAM_FLUSH && first[victim_log[i].addr[6:1]] < 0)
        first[victim_log[i].addr[6:1]] = victim_log[i].seen_cycle;
    worst = 0;
    least = 1 << 30;
    steps = 0;
    for (int s = 1; s < SETS; s++)
      if (first[s] >= 0 && first[s - 1] >= 0) begin
        gap = int'(first[s] - first[s - 1]);
        if (gap > worst)
          worst = gap;
        if (gap < least)
          least = gap;
        steps++;
      end
  endtask

  // A WRITE of A beside a valid A^1 claims the split engine at its S2, and
  // an M fill of C beside a valid C^1 on the next set is accepted gap cycles
  // after the WRITE. The fill must wait for the engine until the WRITE's
  // commit at @9, so a READ queued behind it issues at the WRITE's @11 at
  // the earliest and responds at least 11 cycles after the WRITE.
  task automatic write_then_claiming_fill(int set, bit write_grows, bit fill_grows, int gap);
    logic [29:0] a;
    logic [29:0] c;
    int          first;
    int          waited;
    longint      write_seen;
    longint      read_seen;

    a = model.line_address(70, set, 0);
    c = model.line_address(70, set + 1, 0);
    fill(a, ST_M, model.compressible_line());
    fill(c, ST_S, model.compressible_line());
    fill(a ^ 30'h1, ST_S, model.compressible_line());
    fill(c ^ 30'h1, ST_S, model.compressible_line());
    drain();
    scenario(model.m_find(a) >= 0 && model.m_find(a ^ 30'h1) == model.m_find(a), "A paired with A^1");
    scenario(model.m_find(c) >= 0 && model.m_find(c ^ 30'h1) == model.m_find(c), "C paired with C^1");

    first = response_count;
    write(a, write_grows ? model.make_line(RAW) : model.compressible_line());
    wait_accepted();
    wait_cycles(gap - 1);
    fill(c, ST_M, fill_grows ? model.make_line(RAW) : model.compressible_line());
    read(model.line_address(70, SETS - 1, 0));

    write_seen = -1;
    read_seen  = -1;
    waited     = 0;
    while (response_count < first + 2 && waited < 200) begin
      @(sampled);
      waited++;
      if (response_count > first && write_seen < 0)
        write_seen = cycle;
      if (response_count > first + 1)
        read_seen = cycle;
    end
    if (read_seen < 0)
      fail("no response to the READ behind the fill of C");
    else if (read_seen - write_seen < 11)
      fail($sformatf("READ behind the fill of C answered %0d cycles after the WRITE of A, so the fill issued while the WRITE held the split engine",
                     read_seen - write_seen));
    drain();

    read(a);
    read(a ^ 30'h1);
    read(c);
    read(c ^ 30'h1);
    drain();
  endtask

  // A fill of C on the next set is accepted gap cycles after a fill of A,
  // and at a gap of 9 it would issue in the slot of A's tag write at @9.
  // With partner set, C^1 waits in way 0, where a fill of C that lost its
  // tag read would allocate and drop C^1.
  task automatic fill_after_fill(int set, bit partner, int gap);
    logic [29:0] a;
    logic [29:0] c;

    a = model.line_address(71, set, 0);
    c = model.line_address(71, set + 1, 0);
    if (partner) begin
      fill(c ^ 30'h1, ST_S, model.compressible_line());
      drain();
    end

    fill(a, ST_S, model.compressible_line());
    wait_accepted();
    wait_cycles(gap - 1);
    fill(c, ST_S, model.compressible_line());
    drain();
    if (partner)
      scenario(model.m_find(c) == 0 && model.m_find(c ^ 30'h1) == 0, "C paired with C^1 in way 0");

    read_set(set);
    read_set(set + 1);
    drain();
  endtask

  localparam int FILL_GAPS [8] = '{1, 2, 3, 7, 8, 9, 10, 11};

  task automatic test_model_cases();
    logic [29:0] b;
    int          worst;
    int          least;

    start_bench();

    // victim queue race: a dirty line waits in the victim queue while a
    // read misses, the line is filled again and then invalidated
    for (int t = 0; t < 8; t++)
      fill(model.line_address(10 + t, 7, 0), ST_M, model.make_line(RAW));
    drain();
    victim_hold_low = 1'b1;
    fill(model.line_address(30, 7, 0), ST_E, model.make_line(RAW));
    wait_cycles(30);
    scenario(model.victim_expected.size() == 1 && model.victim_expected[0].dirty, "dirty victim queued");
    b = model.victim_expected[0].addr;
    read(b);
    fill(b, ST_E, model.make_line(RAW));
    request(OP_INVALIDATE, b);
    read(b);
    wait_cycles(150);
    victim_hold_low = 1'b0;
    drain();

    // the same with the queued line's fill arriving first
    for (int t = 0; t < 8; t++)
      fill(model.line_address(10 + t, 8, 1), ST_M, model.compressible_line());
    drain();
    victim_hold_low = 1'b1;
    fill(model.line_address(31, 8, 1), ST_E, model.make_line(RAW));
    wait_cycles(30);
    b = model.victim_expected[0].addr;
    fill(b, ST_S, model.compressible_line());
    request(OP_DOWNGRADE, b);
    read(b);
    wait_cycles(150);
    victim_hold_low = 1'b0;
    drain();

    // snoop behind a write that waits for victim space
    for (int s = 9; s < 12; s++)
      fill_pairs(s, 10, 8, ST_M);
    drain();
    victim_hold_low = 1'b1;
    fill(model.line_address(40, 9, 0), ST_E, model.make_line(RAW));
    fill(model.line_address(40, 10, 0), ST_E, model.make_line(RAW));
    write(model.line_address(12, 11, 0), model.make_line(RAW));
    request(OP_INVALIDATE, model.line_address(13, 11, 1));
    request(OP_DOWNGRADE, model.line_address(14, 11, 0));
    read(model.line_address(12, 11, 0));
    wait_cycles(300);
    victim_hold_low = 1'b0;
    drain();

    // clean victim of A^1 crossing its own upgrade fill
    upgrade_crossing(20, 1'b0, 1'b0, 1'b0);
    upgrade_crossing(21, 1'b0, 1'b1, 1'b0);
    upgrade_crossing(22, 1'b1, 1'b0, 1'b0);
    upgrade_crossing(23, 1'b1, 1'b1, 1'b1);
    upgrade_crossing(24, 1'b0, 1'b0, 1'b1);

    // split target against a WAY_DISABLE write landing around it
    for (int lead = -24; lead <= 12; lead += 3) begin
      split_against_disable(1'b0, lead);
      split_against_disable(1'b1, lead);
    end

    // fill behind a WRITE that holds the split engine, on the other set
    start_bench();
    for (int gap = 1; gap <= 3; gap++)
      for (int variant = 0; variant < 4; variant++)
        write_then_claiming_fill(8 * (gap - 1) + 2 * variant, variant[0], variant[1], gap);

    // fill on the other set around the slots of a fill's tag reads and write
    foreach (FILL_GAPS[j])
      for (int partner = 0; partner < 2; partner++)
        fill_after_fill(24 + 4 * j + 2 * partner, partner[0], FILL_GAPS[j]);

    // flush step bound while growing WRITEs hold sets in the read stream
    start_bench();
    flush_under_stream(2, FLUSH_STEP_BOUND * SETS + 7 + FLUSH_MARGIN, worst, least);
    $display("FIGURE flush_step_worst_cycles %0d", worst);
    $display("INFO flush steps %0d to %0d cycles apart with splits in the stream", least, worst);
    if (worst > FLUSH_STEP_BOUND)
      fail($sformatf("flush steps %0d cycles apart, above %0d", worst, FLUSH_STEP_BOUND));
  endtask

  // --------------------------------------------------------------------------
  // Test: random
  // --------------------------------------------------------------------------

  task automatic test_random();
    logic [7:0] mask;

    start_bench();
    check_id();
    mask = 8'($urandom_range(255, 0));
    if (mask == 8'hFF || chance(50))
      mask = 8'h00;
    if (mask != 8'h00)
      set_way_disable(mask);
    $display("INFO seed %0d, WAY_DISABLE %h", seed, mask);

    for (int phase = 0; phase < 6; phase++) begin
      traffic_first_set = $urandom_range(60, 0);
      traffic_sets      = 1 + $urandom_range(3, 0);
      traffic_tags      = 4 + $urandom_range(12, 0);
      rsp_ready_pct     = 40 + 20 * $urandom_range(3, 0);
      victim_ready_pct  = 20 + 20 * $urandom_range(4, 0);
      req_gap_pct       = 10 * $urandom_range(3, 0);
      fill_gap_pct      = 10 * $urandom_range(3, 0);
      random_traffic(700, 15 + 5 * $urandom_range(5, 0), 10 + 5 * $urandom_range(4, 0), 5 + 5 * $urandom_range(3, 0));
    end
    rsp_ready_pct    = 100;
    victim_ready_pct = 100;
    drain();
    reg_write(REG_CTRL, 32'h1, 1'b0);
    for (int w = 0; w < WAYS; w++)
      reg_check_model(REG_HIT_COUNT + 12'(4 * w));
  endtask

  // --------------------------------------------------------------------------
  // Run selection, watchdog and verdict
  // --------------------------------------------------------------------------

  initial begin : watchdog
    wait (clocks_on);
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
    $finish;
  end

  initial begin : main
    wait (clocks_on);
    void'($urandom(seed));
    $display("INFO test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "pairing":      test_pairing();
      "split":        test_split();
      "evict":        test_evict();
      "write_merge":  test_write_merge();
      "snoop":        test_snoop();
      "backpressure": test_backpressure();
      "way_disable":  test_way_disable();
      "registers":    test_registers();
      "resets": begin
        test_resets();
        test_reset_pulse();
        test_reset_pulse_idle();
      end
      "reset_pulse":  test_reset_pulse();
      "reset_pulse_idle": test_reset_pulse_idle();
      "model_cases":  test_model_cases();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase
    drain();
    $display("INFO %0d cycles, %0d responses, %0d victims, %0d core resets", cycle, response_count, victim_count, reset_count);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

endmodule
