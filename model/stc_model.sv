package stc_model_pkg;

  // SIZES
  localparam int COUNTERS = 16384;
  localparam int BANKS = 8;
  localparam int WORDS = 2048;
  localparam int PACKET_MAX = 16383;
  localparam int BYTE_LIMIT = 1 << 24;
  localparam int ERR_COUNT_MAX = 65535;

  // OPCODES
  localparam bit [1:0] OP_IDLE = 2'd0;
  localparam bit [1:0] OP_UPDATE = 2'd1;
  localparam bit [1:0] OP_READ = 2'd2;
  localparam bit [1:0] OP_READ_CLEAR = 2'd3;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_ERR_COUNT = 16'h0008;
  localparam bit [15:0] ADDR_ERR_FIRST = 16'h000C;
  localparam bit [15:0] ADDR_INJECT = 16'h0010;
  localparam bit [31:0] ID_VALUE = 32'h5354_4301;

  typedef struct packed {
    bit [1:0] opcode;
    bit [3:0] tag;
    bit [13:0] index;
    bit [13:0] increment;
  } slot_t;

  // Where an operation gets the counter from, as far as the ports can tell
  typedef enum int {
    WORD_READ,
    WORD_FORWARD,
    WORD_UNKNOWN
  } word_source_t;

  typedef struct {
    bit [43:0] data;
    bit parity_known;                  // 0 when the parity bit may be either
    int bank;
    int index;
    longint accept_edge;
    bit bounded;                       // the interface bounds its latency
    bit idle_read;                     // its bank was idle when it was accepted
    int serial;
  } response_t;

  typedef struct {
    bit [15:0] data;
    int bank;
    longint accept_edge;
    int serial;
  } spill_t;

  function automatic int bank_of(bit [13:0] index);
    return int'(index[13:11]);
  endfunction

  function automatic bit is_mapped(bit [15:0] address);
    return address[1:0] == 2'b00 && address[15:5] == 11'd0 && address[4:2] <= 3'd4;
  endfunction

  function automatic bit crosses(bit write, bit [15:0] address);
    if (!is_mapped(address))
      return 1'b0;
    if (address == ADDR_ERR_COUNT || address == ADDR_ERR_FIRST)
      return 1'b1;
    return write && address == ADDR_INJECT;
  endfunction

  function automatic slot_t make_slot(bit [1:0] opcode, bit [3:0] tag, bit [13:0] index, bit [13:0] increment);
    slot_t slot;
    slot.opcode = opcode;
    slot.tag = tag;
    slot.index = index;
    slot.increment = increment;
    return slot;
  endfunction

  function automatic string response_text(bit [43:0] data);
    return $sformatf("{perr %0d rc %0d tag %0d packets %0d bytes %0d}",
                     data[43], data[42], data[41:38], data[37:24], data[23:0]);
  endfunction

  function automatic string spill_text(bit [15:0] data);
    return $sformatf("{pc %0d bc %0d index %0d}", data[15], data[14], data[13:0]);
  endfunction

  class stc_model;

    // COUNTER STATE
    bit [13:0] packets [COUNTERS];
    bit [23:0] bytes [COUNTERS];
    bit bad_parity [COUNTERS];
    int last_index [BANKS];

    // EXPECTED OUTPUT
    response_t responses [BANKS][$];
    spill_t spills [BANKS][$];
    int serial;

    // INJECTION AND ERROR LOG
    bit inject_armed;
    bit [13:0] inject_index;
    int unsigned err_low;
    int unsigned err_high;
    bit first_required;
    bit first_closed;
    int first_candidates [$];
    bit [13:0] inject_register;

    // The log as it stood when the core last entered reset
    int unsigned held_low;
    int unsigned held_high;
    bit held_first_required;
    int held_first_candidates [$];

    function new();
      reset_core();
      reset_registers();
    endfunction

    function void reset_core();
      for (int i = 0; i < COUNTERS; i++) begin
        packets[i] = '0;
        bytes[i] = '0;
        bad_parity[i] = 1'b0;
      end
      for (int b = 0; b < BANKS; b++)
        last_index[b] = -1;
      flush();
      inject_armed = 1'b0;
      inject_index = '0;
      held_low = err_low;
      held_high = err_high;
      held_first_required = first_required;
      held_first_candidates = first_candidates;
      clear_log();
    endfunction

    function void reset_registers();
      inject_register = '0;
    endfunction

    // Drop every expected output, as a core reset does
    function void flush();
      for (int b = 0; b < BANKS; b++) begin
        responses[b].delete();
        spills[b].delete();
      end
    endfunction

    function void clear_log();
      err_low = 0;
      err_high = 0;
      first_required = 1'b0;
      first_closed = 1'b0;
      first_candidates.delete();
    endfunction

    function void arm_injection(bit [13:0] index);
      inject_armed = 1'b1;
      inject_index = index;
    endfunction

    // Close the race for the first index once every bank has drained
    function void settle();
      if (first_required)
        first_closed = 1'b1;
    endfunction

    function int outstanding_responses();
      int total = 0;
      for (int b = 0; b < BANKS; b++)
        total += responses[b].size();
      return total;
    endfunction

    function int outstanding_spills();
      int total = 0;
      for (int b = 0; b < BANKS; b++)
        total += spills[b].size();
      return total;
    endfunction

    function void spoil_latency();
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < responses[b].size(); i++)
          responses[b][i].bounded = 1'b0;
    endfunction

    // A read into an idle bank reaches the response unit before any response
    // accepted after it, so it must leave first.
    function bit idle_read_waiting(longint before_edge, output int index);
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < responses[b].size(); i++)
          if (responses[b][i].idle_read && responses[b][i].accept_edge < before_edge) begin
            index = responses[b][i].index;
            return 1'b1;
          end
      return 1'b0;
    endfunction

    function void peek(int index, output int packet_count, output int byte_count);
      packet_count = packets[index];
      byte_count = bytes[index];
    endfunction

    protected function void log_error(int index, bit definite);
      if (err_high < ERR_COUNT_MAX)
        err_high++;
      if (definite) begin
        if (err_low < ERR_COUNT_MAX)
          err_low++;
        first_required = 1'b1;
      end
      if (!first_closed)
        first_candidates.push_back(index);
    endfunction

    // ONE OPERATION
    protected function void apply(slot_t slot, word_source_t source, bit bounded, bit idle, longint at_edge);
      int index = slot.index;
      int bank = bank_of(slot.index);
      bit takes_injection;
      int error_state;                 // 0 none, 1 logged, 2 maybe

      case (source)
        WORD_READ: error_state = bad_parity[index] ? 1 : 0;
        WORD_FORWARD: error_state = 0;
        default: error_state = bad_parity[index] ? 2 : 0;
      endcase
      if (error_state != 0)
        log_error(index, error_state == 1);

      takes_injection = inject_armed && inject_index == slot.index && slot.opcode != OP_READ;
      if (takes_injection)
        inject_armed = 1'b0;

      if (slot.opcode == OP_UPDATE) begin
        bit packet_carry = packets[index] == 14'(PACKET_MAX);
        bit byte_carry = (int'(bytes[index]) + int'(slot.increment)) >= BYTE_LIMIT;
        packets[index] = packets[index] + 14'd1;
        bytes[index] = bytes[index] + 24'(slot.increment);
        bad_parity[index] = takes_injection;
        if (packet_carry || byte_carry) begin
          spill_t record;
          record.data = {packet_carry, byte_carry, slot.index};
          record.bank = bank;
          record.accept_edge = at_edge;
          record.serial = serial++;
          spills[bank].push_back(record);
        end
      end else begin
        response_t response;
        response.data = {error_state == 1, slot.opcode == OP_READ_CLEAR, slot.tag, packets[index], bytes[index]};
        response.parity_known = error_state != 2;
        response.bank = bank;
        response.index = index;
        response.accept_edge = at_edge;
        response.bounded = bounded;
        response.idle_read = idle;
        response.serial = serial++;
        responses[bank].push_back(response);
        if (slot.opcode == OP_READ_CLEAR) begin
          packets[index] = '0;
          bytes[index] = '0;
          bad_parity[index] = takes_injection;
        end
      end
      last_index[bank] = index;
    endfunction

    // ONE BEAT
    // idle_banks marks the banks that the interface calls idle before this beat,
    // and latency_ok says that nothing outside the model spoils the latency bound.
    function void accept_beat(slot_t slot0, slot_t slot1, bit [BANKS-1:0] idle_banks, bit latency_ok, longint at_edge);
      slot_t slots [2];
      bit [BANKS-1:0] idle_now = idle_banks;
      slots[0] = slot0;
      slots[1] = slot1;
      for (int s = 0; s < 2; s++) begin
        int bank;
        word_source_t source;
        bit bounded;
        if (slots[s].opcode == OP_IDLE)
          continue;
        bank = bank_of(slots[s].index);
        if (idle_now[bank])
          source = WORD_READ;
        else if (last_index[bank] != int'(slots[s].index))
          source = WORD_READ;
        else if (s == 1 && slots[0].opcode != OP_IDLE && slots[0].index == slots[1].index && idle_banks[bank])
          source = WORD_FORWARD;
        else
          source = WORD_UNKNOWN;
        bounded = latency_ok && idle_now[bank] && outstanding_responses() == 0;
        apply(slots[s], source, bounded, idle_now[bank], at_edge);
        idle_now[bank] = 1'b0;
      end
    endfunction

    // RESPONSE CHECK
    // A response must be the oldest expected one of some bank.
    function bit match_response(bit [43:0] data, output response_t matched, output string message);
      int found = -1;
      for (int b = 0; b < BANKS; b++) begin
        bit [43:0] mask;
        if (responses[b].size() == 0)
          continue;
        mask = responses[b][0].parity_known ? '1 : {1'b0, 43'h7ff_ffff_ffff};
        if ((responses[b][0].data & mask) == (data & mask)) begin
          if (found < 0 || responses[b][0].serial < responses[found][0].serial)
            found = b;
        end
      end
      if (found < 0) begin
        message = $sformatf("response %s matches no bank's oldest expected response:", response_text(data));
        for (int b = 0; b < BANKS; b++)
          if (responses[b].size() != 0)
            message = {message, $sformatf(" bank %0d %s;", b, response_text(responses[b][0].data))};
        if (outstanding_responses() == 0)
          message = {message, " none is expected"};
        return 1'b0;
      end
      matched = responses[found].pop_front();
      message = "";
      return 1'b1;
    endfunction

    // SPILL CHECK
    function bit match_spill(bit [15:0] data, output spill_t matched, output string message);
      int bank = bank_of(data[13:0]);
      if (spills[bank].size() == 0) begin
        message = $sformatf("spill record %s from bank %0d, none expected", spill_text(data), bank);
        return 1'b0;
      end
      if (spills[bank][0].data != data) begin
        message = $sformatf("spill record %s from bank %0d, expected %s", spill_text(data), bank,
                            spill_text(spills[bank][0].data));
        return 1'b0;
      end
      matched = spills[bank].pop_front();
      message = "";
      return 1'b1;
    endfunction

    // REGISTERS
    // Reserved bits of every register read as zero.
    function void register_write(bit [15:0] address, bit [31:0] data);
      if (address == ADDR_INJECT)
        inject_register = data[13:0];
    endfunction

    // The core side of a completed write
    function void register_write_done(bit [15:0] address, bit [31:0] data);
      if (address == ADDR_ERR_COUNT || address == ADDR_ERR_FIRST)
        clear_log();
      else if (address == ADDR_INJECT)
        arm_injection(data[13:0]);
    endfunction

    // Check a read of every register but STATUS, whose bits follow the core's timing.
    // A read of the log raised before a core reset and acknowledged after it may
    // return the snapshot taken before the reset or one taken after it, because
    // the ports do not show when the request reached the core.
    function bit register_read_ok(bit [15:0] address, bit [31:0] data, output string message,
                                  input bit across_reset = 1'b0);
      message = "";
      if (!is_mapped(address)) begin
        if (data != 0)
          message = $sformatf("unmapped address 0x%04h read 0x%08h, expected 0", address, data);
      end else begin
        case (address)
          ADDR_ID:
            if (data != ID_VALUE)
              message = $sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE);
          ADDR_INJECT:
            if (data != {18'd0, inject_register})
              message = $sformatf("INJECT read 0x%08h, expected 0x%08h", data, inject_register);
          ADDR_ERR_COUNT: begin
            message = count_message(data, err_low, err_high);
            if (message != "" && across_reset) begin
              if (count_message(data, held_low, held_high) == "")
                message = "";
              else
                message = {message, $sformatf(", or from %0d to %0d as the log stood at the core reset",
                                              held_low, held_high)};
            end
          end
          ADDR_ERR_FIRST: begin
            message = first_message(data, first_required, first_candidates);
            if (message != "" && across_reset) begin
              if (first_message(data, held_first_required, held_first_candidates) == "")
                message = "";
              else
                message = {message, $sformatf(", nor the log as it stood at the core reset (%p)",
                                              held_first_candidates)};
            end
          end
          default: ;
        endcase
      end
      return message == "";
    endfunction

    function string count_message(bit [31:0] data, int unsigned low, int unsigned high);
      if (data[31:16] != 0 || data[15:0] < low || data[15:0] > high)
        return $sformatf("ERR_COUNT read 0x%08h, expected a count from %0d to %0d", data, low, high);
      return "";
    endfunction

    function string first_message(bit [31:0] data, bit required, int candidates [$]);
      if (data[30:14] != 0)
        return $sformatf("ERR_FIRST read 0x%08h with reserved bits set", data);
      if (!data[31]) begin
        if (required)
          return $sformatf("ERR_FIRST read 0x%08h without valid, but an error was logged at %0d",
                           data, candidates.size() ? candidates[0] : -1);
        if (data != 0)
          return $sformatf("ERR_FIRST read 0x%08h, expected 0 for an empty log", data);
        return "";
      end
      foreach (candidates[i])
        if (candidates[i] == int'(data[13:0]))
          return "";
      return $sformatf("ERR_FIRST read index %0d, which is not an error that can be first (%p)",
                       data[13:0], candidates);
    endfunction

  endclass

endpackage
