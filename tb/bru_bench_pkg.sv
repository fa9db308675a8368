package bru_bench_pkg;

  import bru_model_pkg::*;

  // STATUS FIELDS
  localparam int F_ENABLE = 0;
  localparam int F_BUSY = 1;
  localparam int F_GUIDE_EARLY = 2;
  localparam int F_GUIDE_MISSING = 3;
  localparam int F_LAYER_EARLY = 4;
  localparam int F_LAYER_MISSING = 5;
  localparam int F_RING_DROPPED = 6;
  localparam int F_HALTED = 7;
  localparam int F_TILES = 8;
  localparam int FIELDS = 9;

  localparam int UNKNOWN = -1;
  localparam real NEVER = 1.0e15;
  localparam int PACKETS = 4096;

  // STATUS HISTORY
  // Each record says that a field takes a value at some time between t_lo and t_hi. A status read must return
  // a value that the field could have had in its sampling window.
  typedef struct {
    int  field;
    real t_lo;
    real t_hi;
    int  value;
  } record_t;

  class status_history;
    record_t records [$];

    function int push(int field, real t_lo, real t_hi, int value);
      record_t r;
      r.field = field;
      r.t_lo = t_lo;
      r.t_hi = t_hi;
      r.value = value;
      records.push_back(r);
      return records.size() - 1;
    endfunction

    function void settle(int index, real t_lo, real t_hi, int value);
      records[index].t_lo = t_lo;
      records[index].t_hi = t_hi;
      records[index].value = value;
    endfunction

    function real lower(int index);
      return records[index].t_lo;
    endfunction

    function int base(int field, real t);
      int value;
      value = 0;
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].field == field && records[i].t_hi <= t) begin
          value = records[i].value;
        end
      end
      return value;
    endfunction

    function bit allows(int field, real a, real b, int value);
      int start;
      start = base(field, a);
      if (start == value || start == UNKNOWN) begin
        return 1'b1;
      end
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].field == field && records[i].t_hi > a && records[i].t_lo <= b
            && (records[i].value == value || records[i].value == UNKNOWN)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The field's value at time t if it is certain, else UNKNOWN.
    function int certain(int field, real t);
      int value;
      value = base(field, t);
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].field == field && records[i].t_hi > t && records[i].t_lo <= t && records[i].value != value) begin
          return UNKNOWN;
        end
      end
      return value;
    endfunction

    function void dump(int field, real a, real b);
      $display("  window %.1f to %.1f ns, field %0d:", a, b, field);
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].field == field && records[i].t_hi > a - 500.0) begin
          $display("    %.1f to %.1f: %0d", records[i].t_lo, records[i].t_hi, records[i].value);
        end
      end
    endfunction
  endclass

  // RING TRAFFIC
  typedef struct {
    logic [15:0] data;
    bit          valid;
    bit          placeholder;   // status read placeholder of this block
    int          packet;
    bit          last;
  } ring_word_t;

  class ring_traffic;
    ring_word_t  words [$];
    int          packets_made;
    int          packets_driven;
    int          words_driven;
    real         packet_start [PACKETS];
    real         packet_end [PACKETS];
    logic [15:0] reply [PACKETS];
    real         reply_time [PACKETS];
    bit          reply_seen [PACKETS];

    function new();
      packets_made = 0;
      packets_driven = 0;
      words_driven = 0;
      for (int i = 0; i < PACKETS; i++) begin
        packet_start[i] = -1.0;
        packet_end[i] = -1.0;
        reply_seen[i] = 1'b0;
      end
    endfunction

    function ring_word_t idle_word();
      ring_word_t w;
      w.data = 16'($urandom);
      w.valid = 1'b0;
      w.placeholder = 1'b0;
      w.packet = -1;
      w.last = 1'b0;
      return w;
    endfunction

    function void idle(int count);
      for (int i = 0; i < count; i++) begin
        words.push_back(idle_word());
      end
    endfunction

    // Queues a packet and idle words behind it, and returns its number.
    function int packet(logic [15:0] header, logic [15:0] address, logic [15:0] data [$], bit status_read,
                        int idle_words);
      ring_word_t w;
      int id;
      id = packets_made;
      packets_made++;
      packet_start[id % PACKETS] = -1.0;
      packet_end[id % PACKETS] = -1.0;
      reply_seen[id % PACKETS] = 1'b0;
      w.valid = 1'b1;
      w.packet = id;
      w.placeholder = 1'b0;
      w.data = header;
      w.last = 1'b0;
      words.push_back(w);
      w.data = address;
      w.last = (data.size() == 0);
      words.push_back(w);
      foreach (data[i]) begin
        w.data = data[i];
        w.placeholder = status_read;
        w.last = (i == data.size() - 1);
        words.push_back(w);
      end
      idle(idle_words);
      return id;
    endfunction

    // The word for the next ring cycle.
    function ring_word_t next(real now);
      ring_word_t w;
      if (words.size() == 0) begin
        return idle_word();
      end
      w = words.pop_front();
      if (w.valid) begin
        words_driven++;
        if (packet_start[w.packet % PACKETS] < 0.0) begin
          packet_start[w.packet % PACKETS] = now;
        end
        if (w.last) begin
          packet_end[w.packet % PACKETS] = now;
          packets_driven = w.packet + 1;
        end
      end
      return w;
    endfunction

    function bit done(int id);
      return packets_driven > id && packet_end[id % PACKETS] >= 0.0;
    endfunction

    function bit started(int id);
      return packet_start[id % PACKETS] >= 0.0;
    endfunction

    function real start_time(int id);
      return packet_start[id % PACKETS];
    endfunction

    function real end_time(int id);
      return packet_end[id % PACKETS];
    endfunction

    function void take_reply(int id, logic [15:0] value, real now);
      reply[id % PACKETS] = value;
      reply_time[id % PACKETS] = now;
      reply_seen[id % PACKETS] = 1'b1;
    endfunction
  endclass

  // CONFIGURATION WRITES
  // A write is applied to the model once it has surely landed, two ring cycles and 16 clk cycles after its
  // last ring word, which covers the crossing and the 8 cycles that a weight word may take. The shadow arrays hold what the block will hold once every
  // queued write has landed.
  localparam int KIND_WEIGHT = 0;
  localparam int KIND_PARAM = 1;
  localparam int KIND_CONTROL = 2;

  typedef struct {
    int           packet;
    int           kind;
    int           index;
    logic [255:0] value;
    bit           drop;
    int           record;
  } pending_t;

  class config_writer;
    ring_traffic   ring;
    status_history history;
    pending_t      pending [$];
    real           write_lo [$];           // intervals in which a weight or parameter write may land
    real           write_hi [$];
    logic [255:0]  shadow_weights [128];
    param_t        shadow_params [36];
    logic [15:0]   ctrl_value;
    real           margin_ns;
    real           halt_start;             // edge that took the beat without tlast, NEVER outside a halt
    real           halt_edge;              // the halt's edge, two clk cycles later
    int            ignored_writes;         // control words with ENABLE set that surely reached CTRL in a halt
    int            unsure_writes;          // control words that may have reached CTRL before or after the halt's edge
    int            restarts;               // control words with CLEAR set and ENABLE clear that surely reached CTRL

    function new(ring_traffic ring, status_history history);
      this.ring = ring;
      this.history = history;
      ctrl_value = '0;
      margin_ns = 0.0;
      halt_start = NEVER;
      halt_edge = NEVER;
      ignored_writes = 0;
      unsure_writes = 0;
      restarts = 0;
      foreach (shadow_params[i]) begin
        shadow_params[i] = '0;
      end
    endfunction

    // Only the first kept words land when kept is not negative.
    function void weight_write(int address, int words, bit drop, int idle, int extra, int kept = -1);
      logic [15:0] data [$];
      int id;
      int record;
      pending_t p;
      for (int m = 0; m < words; m++) begin
        for (int q = 0; q < 16; q++) begin
          data.push_back(shadow_weights[address + m][16 * q +: 16]);
        end
      end
      for (int e = 0; e < extra; e++) begin
        data.push_back(16'($urandom));
      end
      id = ring.packet({4'hB, 4'h1, 8'(data.size())}, 16'(address), data, 1'b0, idle);
      write_lo.push_back($realtime);
      write_hi.push_back(NEVER);
      record = write_lo.size() - 1;
      for (int m = 0; m < words; m++) begin
        p.packet = id;
        p.kind = KIND_WEIGHT;
        p.index = address + m;
        p.value = shadow_weights[address + m];
        p.drop = drop || (kept >= 0 && m >= kept);
        p.record = (m == words - 1) ? record : -1;
        pending.push_back(p);
      end
    endfunction

    function void param_write(int entry, int entries, bit drop, int idle, int extra, int kept = -1);
      logic [15:0] data [$];
      int id;
      int record;
      pending_t p;
      for (int m = 0; m < entries; m++) begin
        for (int q = 0; q < 3; q++) begin
          data.push_back(param_word(shadow_params[entry + m], q));
        end
      end
      for (int e = 0; e < extra; e++) begin
        data.push_back(16'($urandom));
      end
      id = ring.packet({4'hB, 4'h2, 8'(data.size())}, 16'(entry), data, 1'b0, idle);
      write_lo.push_back($realtime);
      write_hi.push_back(NEVER);
      record = write_lo.size() - 1;
      for (int m = 0; m < entries; m++) begin
        p.packet = id;
        p.kind = KIND_PARAM;
        p.index = entry + m;
        p.value = '0;
        p.value[45:0] = shadow_params[entry + m];
        p.drop = drop || (kept >= 0 && m >= kept);
        p.record = (m == entries - 1) ? record : -1;
        pending.push_back(p);
      end
    endfunction

    // With drop set the outcome is free and ENABLE is unknown after it.
    function int control_write(logic [15:0] value, bit drop, int idle);
      logic [15:0] data [$];
      int id;
      pending_t p;
      data.push_back(value);
      id = ring.packet({4'hB, 4'h3, 8'd1}, 16'h0000, data, 1'b0, idle);
      p.packet = id;
      p.kind = KIND_CONTROL;
      p.index = 0;
      p.value = '0;
      p.value[15:0] = value;
      p.drop = drop;
      p.record = history.push(F_ENABLE, $realtime, NEVER, drop ? UNKNOWN : int'(value[0]));
      // A word with ENABLE set that is queued in a halt can only reach CTRL after the halt's edge.
      if (!drop && !(halt_start < NEVER && value[0])) begin
        ctrl_value = value;
      end
      pending.push_back(p);
      return id;
    endfunction

    function void halt(real start, real halt_edge_time);
      halt_start = start;
      halt_edge = halt_edge_time;
      ctrl_value[0] = 1'b0;
    endfunction

    // A restart word whose edge was unsure against the halt's edge, and that status shows to have ended the halt.
    function void end_halt();
      halt_start = NEVER;
      halt_edge = NEVER;
    endfunction

    // From the halt's edge the core ignores a control word with ENABLE set, CLEAR included, and a word with CLEAR
    // set and ENABLE clear ends the halt. A packet that started before the beat without tlast may reach CTRL on
    // either side of the halt's edge, so its ENABLE can only have shown before that edge and the early flags that
    // its CLEAR would clear become unknown. The halt's own flags are set on its edge whichever way it lands.
    function void apply_control(pending_t p, real now);
      real sent;
      real start;
      bit in_halt;
      bit unsure;
      sent = ring.end_time(p.packet);
      start = ring.start_time(p.packet);
      in_halt = halt_start < NEVER && now >= halt_edge && start >= halt_start;
      unsure = halt_start < NEVER && now >= halt_edge && start < halt_start;
      if (p.drop) begin
        history.settle(p.record, history.lower(p.record), now, UNKNOWN);
        return;
      end
      if (p.value[1]) begin
        void'(history.push(F_RING_DROPPED, sent, now, 0));
      end
      if (in_halt && p.value[0]) begin
        ignored_writes++;
        history.settle(p.record, history.lower(p.record), now, 0);
        return;
      end
      if (unsure) begin
        unsure_writes++;
        if (p.value[0]) begin
          history.settle(p.record, history.lower(p.record), halt_edge, 1);
        end else begin
          history.settle(p.record, history.lower(p.record), now, 0);
        end
        if (p.value[1]) begin
          void'(history.push(F_GUIDE_EARLY, sent, now, UNKNOWN));
          void'(history.push(F_LAYER_EARLY, sent, now, UNKNOWN));
          if (!p.value[0]) begin
            void'(history.push(F_GUIDE_MISSING, sent, now, UNKNOWN));
            void'(history.push(F_LAYER_MISSING, sent, now, UNKNOWN));
            void'(history.push(F_HALTED, sent, now, UNKNOWN));
          end
        end
        return;
      end
      history.settle(p.record, history.lower(p.record), now, int'(p.value[0]));
      if (p.value[1] && !p.value[0]) begin
        restarts++;
      end
      if (p.value[1]) begin
        for (int f = F_GUIDE_EARLY; f <= F_HALTED; f++) begin
          if (f != F_RING_DROPPED) begin
            void'(history.push(f, sent, now, 0));
          end
        end
        if (in_halt) begin
          halt_start = NEVER;
          halt_edge = NEVER;
        end
      end
    endfunction

    function void apply(real now);
      pending_t p;
      while (pending.size() > 0 && ring.done(pending[0].packet)
             && now >= ring.end_time(pending[0].packet) + margin_ns) begin
        p = pending.pop_front();
        if (p.kind != KIND_CONTROL && p.record >= 0) begin
          write_hi[p.record] = now;
        end
        if (p.kind == KIND_CONTROL) begin
          apply_control(p, now);
        end else if (!p.drop) begin
          if (p.kind == KIND_WEIGHT) begin
            weights[p.index] = p.value;
          end else begin
            params[p.index] = param_t'(p.value[45:0]);
          end
        end
      end
    endfunction

    // A core reset clears the parameter table and CTRL; writes of them in flight are lost or cleared.
    function void core_reset();
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].kind != KIND_WEIGHT) begin
          pending[i].drop = 1'b1;
        end
      end
      foreach (params[i]) begin
        params[i] = '0;
        shadow_params[i] = '0;
      end
      ctrl_value = '0;
      halt_start = NEVER;
      halt_edge = NEVER;
    endfunction

    // After writes that were partly dropped, the shadow arrays take what the block holds.
    function void resync();
      foreach (shadow_weights[i]) begin
        shadow_weights[i] = weights[i];
      end
      foreach (shadow_params[i]) begin
        shadow_params[i] = params[i];
      end
    endfunction

    // True when a write may have landed between the two times.
    function bit overlaps(real from, real to);
      foreach (write_lo[i]) begin
        if (write_lo[i] < to && write_hi[i] > from) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Scales and shifts keep each layer's outputs spread over the INT8 range for random inputs. The shift
    // ranges over ten values so that every scale bit is used where outputs do not saturate.
    function param_t random_param(int layer);
      param_t p;
      int sigma;
      int shift;
      longint scale;
      case (layer)
        0: sigma = 33000;
        1: sigma = 25000;
        2: sigma = 45000;
        default: sigma = 9000;
      endcase
      shift = 14 + $urandom_range(9);
      scale = (longint'(1) << shift) * 48 / sigma;
      scale = scale * (64 + $urandom_range(96)) / 128;
      if (scale > 65535) scale = 65535;
      p.scale = 16'(scale);
      p.shift = 5'(shift);
      p.bias = 24'($signed($urandom_range(2 * sigma)) - sigma);
      p.relu = $urandom_range(1);
      return p;
    endfunction

    function void random_params();
      for (int o = 0; o < 36; o++) begin
        shadow_params[o] = random_param((o < 8) ? 0 : (o < 24) ? 1 : (o < 32) ? 2 : 3);
      end
    endfunction

    function void random_weights();
      foreach (shadow_weights[i]) begin
        for (int k = 0; k < 8; k++) begin
          shadow_weights[i][32 * k +: 32] = $urandom;
        end
      end
    endfunction
  endclass

endpackage
