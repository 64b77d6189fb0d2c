package sou_reference_pkg;

  localparam int SLOTS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam int HALF_RANGE = 1 << 23;

  localparam bit [1:0] FREE = 2'b00;
  localparam bit [1:0] QUIET = 2'b01;
  localparam bit [1:0] PENDING = 2'b10;
  localparam bit [1:0] DONE = 2'b11;

  // counter order follows the register map
  localparam int UNMAPPED = 0;
  localparam int STALE = 1;
  localparam int OUTSIDE = 2;
  localparam int SIG_REJECT = 3;
  localparam int SLOT_FULL = 4;
  localparam int COMPLETIONS = 5;
  localparam int RECORDS = 6;
  localparam int ACCEPTED = 7;

  typedef struct packed {
    bit [1:0]  state;
    bit [7:0]  first;
    bit [7:0]  lenm1;
    bit [13:0] tag;
  } slot_t;

  typedef struct {
    int        outcome;
    bit        has_completion;
    bit [31:0] completion;
    bit        has_progress;
    bit [27:0] progress;
    bit        advanced;
  } result_t;

  bit         map_valid [WAYS][SETS];
  bit [15:0]  map_conn [WAYS][SETS];
  bit [23:0]  base [WAYS][SETS];
  bit [255:0] bitmap [WAYS][SETS];
  slot_t      slots [WAYS][SETS][SLOTS];
  bit [31:0]  counters [7];

  function automatic bit [6:0] fold(bit [15:0] conn);
    return conn[6:0] ^ conn[13:7] ^ {5'b0, conn[15:14]};
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      UNMAPPED: return "unmapped";
      STALE: return "stale";
      OUTSIDE: return "outside";
      SIG_REJECT: return "signal rejected";
      SLOT_FULL: return "slots full";
      default: return "accepted";
    endcase
  endfunction

  function automatic void clear_entry(int way, int set_index);
    bitmap[way][set_index] = '0;
    for (int j = 0; j < SLOTS; j++)
      slots[way][set_index][j] = '0;
  endfunction

  function automatic void reset_all();
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < SETS; s++) begin
        map_valid[w][s] = 0;
        map_conn[w][s] = '0;
        base[w][s] = '0;
        clear_entry(w, s);
      end
    end
    for (int c = 0; c < 7; c++)
      counters[c] = '0;
  endfunction

  function automatic void install(bit [15:0] conn, bit valid, bit [23:0] base_psn, int way);
    int set_index = int'(fold(conn));
    map_valid[way][set_index] = valid;
    map_conn[way][set_index] = conn;
    base[way][set_index] = base_psn;
    clear_entry(way, set_index);
  endfunction

  function automatic int lookup(bit [15:0] conn);
    int set_index = int'(fold(conn));
    for (int w = 0; w < WAYS; w++)
      if (map_valid[w][set_index] && map_conn[w][set_index] == conn)
        return w;
    return -1;
  endfunction

  function automatic bit covers(slot_t slot, bit [7:0] position);
    bit [7:0] distance = position - slot.first;
    return slot.state != FREE && distance <= slot.lenm1;
  endfunction

  function automatic bit range_full(int way, int set_index, slot_t slot);
    for (int i = 0; i <= int'(slot.lenm1); i++) begin
      bit [7:0] position = slot.first + 8'(i);
      if (!bitmap[way][set_index][position])
        return 0;
    end
    return 1;
  endfunction

  function automatic int range_present(int way, int set_index, slot_t slot);
    int present = 0;
    for (int i = 0; i <= int'(slot.lenm1); i++) begin
      bit [7:0] position = slot.first + 8'(i);
      present += int'(bitmap[way][set_index][position]);
    end
    return present;
  endfunction

  function automatic void complete(int way, int set_index, int index, ref result_t result);
    slot_t slot = slots[way][set_index][index];
    for (int i = 0; i <= int'(slot.lenm1); i++) begin
      bit [7:0] position = slot.first + 8'(i);
      bitmap[way][set_index][position] = 1'b0;
    end
    if (slot.state == PENDING) begin
      result.has_completion = 1;
      result.completion = {2'b00, map_conn[way][set_index], slot.tag};
    end
    slots[way][set_index][index].state = DONE;
    counters[COMPLETIONS]++;
  endfunction

  function automatic void finish(int way, int set_index, ref result_t result);
    bit moved;
    int oldest;
    int oldest_distance;

    // base advance over done slots
    do begin
      moved = 0;
      for (int j = 0; j < SLOTS; j++) begin
        if (slots[way][set_index][j].state == DONE &&
            slots[way][set_index][j].first == base[way][set_index][7:0]) begin
          base[way][set_index] = base[way][set_index] + 24'(slots[way][set_index][j].lenm1) + 24'd1;
          slots[way][set_index][j].state = FREE;
          result.advanced = 1;
          moved = 1;
        end
      end
    end while (moved);

    // oldest pending range
    oldest = -1;
    oldest_distance = 256;
    for (int j = 0; j < SLOTS; j++) begin
      slot_t slot = slots[way][set_index][j];
      if (slot.state == PENDING || slot.state == QUIET) begin
        bit [7:0] distance = slot.first - base[way][set_index][7:0];
        if (int'(distance) < oldest_distance) begin
          oldest_distance = int'(distance);
          oldest = j;
        end
      end
    end
    if (oldest >= 0) begin
      slot_t slot = slots[way][set_index][oldest];
      int missing = int'(slot.lenm1) + 1 - range_present(way, set_index, slot);
      result.has_progress = 1;
      result.progress = {3'(oldest), 9'(missing), map_conn[way][set_index]};
    end
  endfunction

  function automatic result_t apply(bit [71:0] data);
    result_t result;
    bit [15:0] conn = data[15:0];
    bit [23:0] psn = data[39:16];
    bit is_signal = data[40];
    bit [7:0] lenm1 = data[48:41];
    bit [13:0] tag = data[62:49];
    bit quiet = data[63];
    int way;
    int set_index;
    bit [23:0] offset;
    bit [7:0] position;
    int covering;
    int free_slot;

    result.outcome = ACCEPTED;
    result.has_completion = 0;
    result.completion = '0;
    result.has_progress = 0;
    result.progress = '0;
    result.advanced = 0;
    counters[RECORDS]++;

    way = lookup(conn);
    if (way < 0) begin
      result.outcome = UNMAPPED;
      counters[UNMAPPED]++;
      return result;
    end
    set_index = int'(fold(conn));
    offset = psn - base[way][set_index];
    position = psn[7:0];

    if (offset >= 24'(HALF_RANGE)) begin
      result.outcome = STALE;
      counters[STALE]++;
      return result;
    end

    if (!is_signal) begin
      if (offset >= 24'd256) begin
        result.outcome = OUTSIDE;
        counters[OUTSIDE]++;
        return result;
      end
      covering = -1;
      for (int j = 0; j < SLOTS; j++)
        if (covers(slots[way][set_index][j], position))
          covering = j;
      if (covering >= 0 && slots[way][set_index][covering].state == DONE) begin
        finish(way, set_index, result);
        return result;
      end
      bitmap[way][set_index][position] = 1'b1;
      if (covering >= 0 && range_full(way, set_index, slots[way][set_index][covering]))
        complete(way, set_index, covering, result);
      finish(way, set_index, result);
      return result;
    end

    if (int'(offset) + int'(lenm1) >= 256) begin
      result.outcome = SIG_REJECT;
      counters[SIG_REJECT]++;
      return result;
    end
    for (int j = 0; j < SLOTS; j++) begin
      for (int i = 0; i <= int'(lenm1); i++) begin
        if (covers(slots[way][set_index][j], position + 8'(i))) begin
          result.outcome = SIG_REJECT;
          counters[SIG_REJECT]++;
          return result;
        end
      end
    end
    free_slot = -1;
    for (int j = SLOTS - 1; j >= 0; j--)
      if (slots[way][set_index][j].state == FREE)
        free_slot = j;
    if (free_slot < 0) begin
      result.outcome = SLOT_FULL;
      counters[SLOT_FULL]++;
      return result;
    end
    slots[way][set_index][free_slot] = '{quiet ? QUIET : PENDING, position, lenm1, tag};
    if (range_full(way, set_index, slots[way][set_index][free_slot]))
      complete(way, set_index, free_slot, result);
    finish(way, set_index, result);
    return result;
  endfunction

  function automatic bit entry_idle(bit [15:0] conn);
    int way = lookup(conn);
    int set_index = int'(fold(conn));
    if (way < 0)
      return 0;
    for (int j = 0; j < SLOTS; j++)
      if (slots[way][set_index][j].state != FREE)
        return 0;
    return 1;
  endfunction

  function automatic bit [23:0] base_of(bit [15:0] conn);
    int way = lookup(conn);
    if (way < 0)
      return '0;
    return base[way][int'(fold(conn))];
  endfunction

endpackage
