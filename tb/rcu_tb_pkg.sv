// State shared between the testbench and the SRAM models
package rcu_tb_pkg;

  // set by the bench once the first reset has acted
  bit checks_on = 1'b0;

  // A model compares with its previous cycle only when it took that cycle
  // with the checks on. The mark is a value that a random start state is
  // unlikely to hold.
  localparam int PRIMED = 32'h5A17_C0DE;

  // models that registered their checkers
  int sram_2p_models = 0;
  int sram_1p_models = 0;

  // functional accesses of the bank SRAMs and the point buffer
  longint bank_reads = 0;
  longint bank_writes = 0;
  longint buffer_reads = 0;
  longint buffer_writes = 0;
  longint bist_accesses = 0;
  int     bist_memories = 0;
  longint collisions = 0;

  // last functional write of the point buffer, at the edge that the SRAM took it
  realtime buffer_write_at = -1.0;

  // clock edges at each SRAM, counted while the bench asks for them
  bit          count_edges = 1'b0;
  int unsigned clock_edges[string];

  // port B writes of the banks, kept while the bench asks for them
  bit log_writes = 1'b0;

  typedef struct {
    realtime at;
    int      channel;
    int      bank;
    int      word;
    bit      low;
    bit      high;
  } bank_write_t;

  bank_write_t bank_log[$];

  // BIST operations of one memory, in cycle order
  typedef struct {
    bit          write;
    int          address;
    logic [63:0] data;
  } bist_op_t;

  // A memory whose name contains fault_memory reads fault_bit as 1 during
  // BIST while fault_on is set. The second memory target is for the point
  // buffer.
  bit    fault_on      = 1'b0;
  string fault_memory  = "";
  int    fault_bit     = 0;
  string fault_memory2 = "";
  int    fault_bit2    = 0;

  function automatic int find(string text, string key);
    if (key.len() == 0) return -1;
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return i;
    end
    return -1;
  endfunction

  // the digit after key in a hierarchical name, or -1
  function automatic int digit_after(string text, string key);
    int at;
    at = find(text, key);
    if (at < 0 || at + key.len() >= text.len()) return -1;
    return int'(text.getc(at + key.len())) - int'("0");
  endfunction

  // Whether the parts of key, split at '|', occur in text in that order.
  // A netlist escapes flattened names, so a memory is named by its parts.
  function automatic bit names(string text, string key);
    int    from;
    int    at;
    string part;
    if (key.len() == 0) return 1'b0;
    from = 0;
    part = "";
    for (int i = 0; i <= key.len(); i++) begin
      if (i == key.len() || key.getc(i) == "|") begin
        at = find(text.substr(from, text.len() - 1), part);
        if (at < 0) return 1'b0;
        from = from + at + part.len();
        part = "";
      end else begin
        part = {part, string'(key.getc(i))};
      end
    end
    return 1'b1;
  endfunction

  // bit of the read data that a memory of this name has stuck at 1, or -1
  function automatic int stuck_bit(string where);
    if (!fault_on) return -1;
    if (names(where, fault_memory)) return fault_bit;
    if (names(where, fault_memory2)) return fault_bit2;
    return -1;
  endfunction

  // Counter deposits, made by hooks that the saturation check compiles in,
  // for the RTL or for a netlist. A value below 0 leaves that counter alone,
  // and each hook counts itself in deposits_made once it is done.
  int   counter_hooks  = 0;
  int   deposits_made  = 0;
  int   deposit_drops  = -1;
  int   deposit_starts = -1;
  int   deposit_frames = -1;
  event deposit;

  // Register port race probe, bound into the port only by the race check,
  // since sign-off's bench may not reach inside the design. At the first
  // reg_clk edge after rst_n falls, each flop named in race_split (bit 0
  // request, bit 1 reg_ack, bit 2 the read data load) takes the value that
  // it would take from the acknowledge synchronizer's output as it was before
  // the fall. The probe counts the edges it looked at, those that followed a
  // fall with that output at 1, and the flops it changed.
  int race_probes      = 0;
  int race_split       = 0;
  int race_edges       = 0;
  int race_acknowledged = 0;
  int race_changes     = 0;

  int marches_solid   = 0;
  int marches_checker = 0;

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (at %0t)", text, $realtime);
    $error("%s", text);
  endfunction

  // One background of march C-: (w D), up (r D, w ~D), up (r ~D, w D),
  // down (r D, w ~D), down (r ~D, w D), (r D). Up and down may be swapped as
  // a whole. Returns 0 for a solid background, 1 for a checkerboard, -1 after
  // a failure.
  function automatic int march_background(ref bist_op_t ops[$], input int first, input int width, input string where);
    localparam int WORDS = 256;
    logic [63:0] mask;
    logic [63:0] background[WORDS];
    logic [63:0] pattern;
    bit          written[WORDS];
    bit          solid;
    bit          checkerboard;
    int          position;
    int          rising;

    mask = width == 64 ? '1 : (64'd1 << width) - 1;
    foreach (written[a]) written[a] = 1'b0;

    // every word written once
    for (int i = 0; i < WORDS; i++) begin
      bist_op_t op;
      op = ops[first + i];
      if (!op.write || written[op.address]) begin
        fail($sformatf("%s: BIST element 0 is not one write of every word (operation %0d)", where, i));
        return -1;
      end
      written[op.address] = 1'b1;
      background[op.address] = op.data & mask;
    end

    // read and write each word in address order
    position = first + WORDS;
    rising   = ops[position].address == 0 ? 1 : 0;
    for (int element = 1; element <= 4; element++) begin
      bit up;
      up = (element <= 2) ? rising : !rising;
      for (int i = 0; i < WORDS; i++) begin
        int          address;
        logic [63:0] want;
        address = up ? i : WORDS - 1 - i;
        want    = (element % 2 == 1) ? ~background[address] & mask : background[address];
        if (ops[position].write || ops[position].address != address
            || !ops[position + 1].write || ops[position + 1].address != address
            || (ops[position + 1].data & mask) != want) begin
          fail($sformatf("%s: BIST element %0d breaks march C- at word %0d (read %0d, write %0d of 0x%0h)", where,
                         element, address, ops[position].address, ops[position + 1].address, ops[position + 1].data));
          return -1;
        end
        position += 2;
      end
    end

    // every word read once more
    foreach (written[a]) written[a] = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      if (ops[position].write || written[ops[position].address]) begin
        fail($sformatf("%s: BIST element 5 is not one read of every word", where));
        return -1;
      end
      written[ops[position].address] = 1'b1;
      position++;
    end

    pattern = {32{2'b01}} & mask;
    solid   = 1'b1;
    checkerboard = 1'b1;
    for (int a = 0; a < WORDS; a++) begin
      if (background[a] != background[0] || (background[0] != 0 && background[0] != mask)) solid = 1'b0;
      if (background[a] != pattern && background[a] != (~pattern & mask)) checkerboard = 1'b0;
    end
    if (solid) return 0;
    if (checkerboard) return 1;
    fail($sformatf("%s: BIST background 0x%0h at word 0 is neither solid nor a checkerboard", where, background[0]));
    return -1;
  endfunction

  // a whole BIST session of one memory
  function automatic void check_march(ref bist_op_t ops[$], input int width, input string where);
    int solid;
    int checkerboard;
    int kind;
    solid   = 0;
    checkerboard = 0;
    if (ops.size() != 2 * 10 * 256) begin
      fail($sformatf("%s: %0d BIST operations, march C- on two backgrounds takes %0d", where, ops.size(), 2 * 10 * 256));
      return;
    end
    for (int b = 0; b < 2; b++) begin
      kind = march_background(ops, b * 10 * 256, width, where);
      if (kind == 0) solid++;
      if (kind == 1) checkerboard++;
    end
    if (solid == 1 && checkerboard == 1) begin
      marches_solid++;
      marches_checker++;
    end else if (solid + checkerboard == 2) begin
      fail($sformatf("%s: BIST backgrounds are not one solid and one checkerboard", where));
    end
  endfunction

endpackage
