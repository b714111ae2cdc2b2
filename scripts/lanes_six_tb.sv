// Six-lane run: a steady vector stream with test accesses to every power memory
`timescale 1ns/1ps

module lanes_six_tb;
  import nse_model_pkg::*;

  localparam real CLK_NS = 8.0;
  localparam real PCLK_NS = 20.0;
  localparam real SKEW_NS = 1.0;
  localparam int  LANES_EXPECTED = 6;
  localparam int  SLOT_CYCLES = 6;
  localparam int  TONES = 256;
  localparam int  SYMBOLS = 6;
  localparam int  EXPORT_LATENCY = 8;
  localparam int  CLEAR_LIMIT = 600;
  localparam int  DRAIN_LIMIT = 2000;

  // Counted from the setup phase, a register transfer takes up to 10 pclk
  // cycles. A memory command may wait a slot more for its macro (3 pclk cycles)
  // and one more for the crossing. A transfer still open after 400 cycles is
  // taken as starved, and the run ends there.
  localparam int  COMMAND_LIMIT = 14;
  localparam int  TRANSFER_LIMIT = 400;

  // streams of one power word; R at six lanes, and a memory command's usual pclk cycles
  localparam int  READ_EDGE = 8;
  localparam int  COMMAND_CYCLES = 10;
  localparam int  WORD_ACCESS_VECTORS = 80;
  localparam int  WORD_FILL_VECTORS = 200;
  localparam int  WORD_ACCESS_AFTER = 16;
  localparam int  WORD_TRANSFER_LIMIT = 2000;

  // The test accesses keep half a symbol away from the stream's tone, so no
  // update of their word is in flight and the model's order is exact.
  localparam int  ACCESS_DISTANCE = TONES / 2;

  typedef struct {
    logic [9:0]   tone;
    logic [2:0]   flags;
    logic [223:0] data;
  } vector_t;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         feq_valid = 0;
  wire          feq_ready;
  logic [223:0] feq_data = 0;
  logic [9:0]   feq_tone = 0;
  logic [2:0]   feq_flags = 0;
  wire          cov_valid;
  logic         cov_ready = 1;
  wire  [63:0]  cov_data;
  wire  [5:0]   cov_group;
  wire          cov_last;
  wire          swap_valid;
  logic         swap_ready = 1;
  wire  [31:0]  swap_data;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

  nse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .feq_valid   (feq_valid),
    .feq_ready   (feq_ready),
    .feq_data    (feq_data),
    .feq_tone    (feq_tone),
    .feq_flags   (feq_flags),
    .cov_valid   (cov_valid),
    .cov_ready   (cov_ready),
    .cov_data    (cov_data),
    .cov_group   (cov_group),
    .cov_last    (cov_last),
    .swap_valid  (swap_valid),
    .swap_ready  (swap_ready),
    .swap_data   (swap_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // run state
  int        seed = 1;
  nse_model  model;
  nse_random rng;
  int        errors = 0;
  longint    cycle = 0;
  bit        starved = 0;
  bit        stream_done = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  // clocks
  real pclk_phase_ns;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    pclk_phase_ns = rng.range(0, 19999) / 1000.0;
    fork
      forever begin
        #(CLK_NS / 2) clk = 1;
        #(CLK_NS / 2) clk = 0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          #(PCLK_NS / 2) pclk = 1;
          #(PCLK_NS / 2) pclk = 0;
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  initial begin
    #(20_000_000.0);
    fail("watchdog: the run did not finish in 20 ms");
    finish_run();
  end

  // acceptances and the slot
  bit     streaming = 0;
  longint accepted = 0;
  longint last_accept_cycle = -1;
  int     last_tone = 0;
  int     interval_min = 1 << 30;
  int     interval_max = 0;
  longint stream_intervals = 0;
  longint held_intervals = 0;

  // An access to the streamed word may hold feq_ready low while it waits for the
  // word's write-back. Only a slot that would have ended after the access's setup
  // phase, and is accepted before the transfer ends, may be longer than 6 cycles.
  bit     word_access_armed = 0;
  longint word_access_start = -1;
  int     word_access_held = 0;

  // each update of the streamed word, with the word of its memory after it
  typedef struct {
    longint      cycle;
    int          tone;
    int          power[LINES];
    logic [63:0] word;
  } update_t;

  bit          recording = 0;
  int          word_memory = 0;
  int          word_address = 0;
  update_t     updates[$];

  always @(posedge clk) begin
    if (rst_n && feq_valid && feq_ready) accept_vector();
  end

  function automatic void accept_vector();
    bit group_done;
    int interval;
    update_t update;

    if (streaming && last_accept_cycle >= 0) begin
      interval = int'(cycle - last_accept_cycle);
      if (interval < interval_min) interval_min = interval;
      if (interval > interval_max) interval_max = interval;
      if (interval > SLOT_CYCLES && word_access_armed && word_access_start >= 0 &&
          last_accept_cycle + SLOT_CYCLES >= word_access_start) begin
        word_access_held += interval - SLOT_CYCLES;
        held_intervals++;
      end else if (interval != SLOT_CYCLES) begin
        fail($sformatf("vector accepted %0d cycles after the last one under a steady stream, slot %0d", interval,
                       SLOT_CYCLES));
      end
      stream_intervals++;
    end
    model.accept(feq_tone, feq_data, feq_flags, cycle, group_done);
    accepted++;
    last_accept_cycle = cycle;
    last_tone = int'(feq_tone);

    if (recording) begin
      update.cycle = cycle;
      update.tone = int'(feq_tone);
      for (int l = 0; l < LINES; l++)
        update.power[l] = model.error_re[l] * model.error_re[l] + model.error_im[l] * model.error_im[l];
      update.word = model.memory[SELECT_POWER + word_memory][word_address];
      updates.push_back(update);
    end
  endfunction

  // export words against the model
  longint words_exported = 0;
  longint words_wrong = 0;
  int     latency_worst = 0;

  always @(posedge clk) begin
    if (rst_n && cov_valid && cov_ready) check_export();
  end

  function automatic void check_export();
    export_word_t head;
    int latency;

    if (model.exports.size() == 0) begin
      fail($sformatf("export word %h of group %0d with none expected", cov_data, cov_group));
      words_wrong++;
      return;
    end
    head = model.exports.pop_front();
    words_exported++;
    if (head.entry == 0) begin
      latency = int'(cycle - head.accept_cycle);
      if (latency > latency_worst) latency_worst = latency;
      if (latency != EXPORT_LATENCY)
        fail($sformatf("group %0d exported %0d cycles after its last tone, not %0d", head.group, latency,
                       EXPORT_LATENCY));
    end
    if (cov_data != head.data || cov_group != 6'(head.group) || cov_last != (head.entry == CROSS_ENTRIES - 1)) begin
      words_wrong++;
      fail($sformatf("group %0d entry %0d: cov_data %h group %0d last %0d, model %h group %0d last %0d", head.group,
                     head.entry, cov_data, cov_group, cov_last, head.data, head.group,
                     head.entry == CROSS_ENTRIES - 1));
    end
  endfunction

  // proposals: the model's list less the drops, in order
  longint proposals_taken = 0;
  longint proposals_dropped = 0;

  always @(posedge clk) begin
    if (rst_n && swap_valid && swap_ready) check_proposal(swap_data);
  end

  function automatic void check_proposal(logic [31:0] word);
    int index;

    index = -1;
    for (int i = 0; i < model.proposals.size(); i++) begin
      if (model.proposals[i] == word) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("proposal %h (tone %0d line %0d bits %0d add %0d) is not in the model's list%s", word, word[9:0],
                     word[12:10], word[16:13], word[17],
                     model.proposals.size() > 0 ? $sformatf(", next expected %h", model.proposals[0]) : ""));
      return;
    end
    for (int i = 0; i <= index; i++) void'(model.proposals.pop_front());
    model.count_swap_drops(index);
    proposals_dropped += index;
    proposals_taken++;
  endfunction

  // APB transfer; cycles counts pclk edges from the setup phase to the end
  int transfer_limit = TRANSFER_LIMIT;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output int cycles, output longint clk_cycles);
    longint start;
    bit     error;

    read_data = 0;
    cycles = 0;
    clk_cycles = 0;
    if (starved) return;
    @(posedge pclk);
    #(SKEW_NS);
    start = cycle;
    if (word_access_armed) word_access_start = start;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_penable && apb_pready) break;
      if (cycles == transfer_limit) begin
        starved = 1;
        fail($sformatf("%s of %h (MEM_SELECT %0d, MEM_ADDRESS %0d) still open after %0d pclk cycles",
                       write ? "write" : "read", address, model.mem_select, model.mem_address, cycles));
        #(SKEW_NS);
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      #(SKEW_NS);
      apb_penable = 1;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    clk_cycles = cycle - start;
    #(SKEW_NS);
    apb_psel = 0;
    apb_penable = 0;
    if (error != model.access_error(write, address, data))
      fail($sformatf("%s of %h: apb_pslverr %0d", write ? "write" : "read", address, error));
  endtask

  int register_worst = 0;

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    longint clk_cycles;

    apb(1, address, data, unused, cycles, clk_cycles);
    if (cycles > register_worst) register_worst = cycles;
    if (!starved) void'(model.write_register(address, data));
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    int cycles;
    longint clk_cycles;

    apb(0, address, 0, data, cycles, clk_cycles);
    if (starved) return;
    void'(model.read_register(address, expected));
    if (data != expected) fail($sformatf("read of %h returned %h, model %h", address, data, expected));
  endtask

  // memory window
  int     command_count[5][2];
  int     command_worst[5];
  longint command_worst_clk[5];

  task automatic mem_setup(int select, int address);
    if (model.mem_select != 4'(select)) reg_write(ADDRESS_MEM_SELECT, select);
    if (model.mem_address != 9'(address)) reg_write(ADDRESS_MEM_ADDRESS, address);
  endtask

  task automatic mem_command(int select, int command);
    logic [31:0] unused;
    int cycles;
    longint clk_cycles;

    apb(1, ADDRESS_MEM_COMMAND, command, unused, cycles, clk_cycles);
    if (starved) return;
    void'(model.write_register(ADDRESS_MEM_COMMAND, command));
    if (select < 1 || select > 4) return;
    if (cycles > COMMAND_LIMIT)
      fail($sformatf("%s command on power memory %0d took %0d pclk cycles, limit %0d",
                     command == COMMAND_READ ? "read" : "write", select - 1, cycles, COMMAND_LIMIT));
    if (stream_done) return;
    command_count[select][command == COMMAND_READ]++;
    if (cycles > command_worst[select]) begin
      command_worst[select] = cycles;
      command_worst_clk[select] = clk_cycles;
    end
  endtask

  task automatic mem_write(int select, int address, logic [63:0] word);
    mem_setup(select, address);
    reg_write(ADDRESS_MEM_DATA_LOW, word[31:0]);
    reg_write(ADDRESS_MEM_DATA_HIGH, word[63:32]);
    mem_command(select, COMMAND_WRITE);
  endtask

  // read into MEM_DATA, then both halves against the model
  task automatic mem_read(input int select, input int address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    int cycles;
    longint clk_cycles;

    mem_setup(select, address);
    mem_command(select, COMMAND_READ);
    apb(0, ADDRESS_MEM_DATA_LOW, 0, low, cycles, clk_cycles);
    apb(0, ADDRESS_MEM_DATA_HIGH, 0, high, cycles, clk_cycles);
    word = {high, low};
  endtask

  function automatic void report_power_word(int memory, int address, logic [63:0] word, string when);
    logic [63:0] expected;

    expected = model.memory[SELECT_POWER + memory][address];
    for (int half = 0; half < 2; half++) begin
      for (int side = 0; side < 2; side++) begin
        if (word[32 * half + 16 * side +: 16] != expected[32 * half + 16 * side +: 16])
          fail($sformatf("%s: tone %0d line %0d power %h, model %h (bits %0d)", when, 2 * address + half,
                         2 * memory + side, word[32 * half + 16 * side +: 16], expected[32 * half + 16 * side +: 16],
                         model.tone_bits(2 * address + half, 2 * memory + side)));
      end
    end
  endfunction

  // stimulus
  vector_t stream[$];
  int      noise_level[LINES];

  function automatic int clamp_sample(int value);
    if (value > 8191) return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  function automatic logic [223:0] vector_data(int tone);
    logic [223:0] data;
    int bits;
    int top;
    int point_re;
    int point_im;
    int re;
    int im;

    data = 0;
    for (int l = 0; l < LINES; l++) begin
      bits = model.tone_bits(tone, l);
      if (bits == 0 || rng.chance(1)) begin
        re = rng.range(-8192, 8191);
        im = rng.range(-8192, 8191);
      end else begin
        top = largest_coordinate(bits);
        decide(rng.range(-32 * top - 32, 32 * top + 31), rng.range(-32 * top - 32, 32 * top + 31), bits, point_re,
               point_im);
        re = clamp_sample(32 * point_re + rng.range(-noise_level[l], noise_level[l]));
        im = clamp_sample(32 * point_im + rng.range(-noise_level[l], noise_level[l]));
      end
      data[28 * l +: 14] = 14'(re);
      data[28 * l + 14 +: 14] = 14'(im);
    end
    return data;
  endfunction

  function automatic void push_vector(int tone, bit first, bit hold, bit eval);
    vector_t item;

    item.tone = 10'(tone);
    item.flags = {eval, hold, first};
    item.data = vector_data(tone);
    stream.push_back(item);
  endfunction

  // Symbol 0 only updates, later symbols are judged too, and symbols 2 and 4 put
  // some tones on hold. The tail repeats tones beside neighbours of one word.
  function automatic void build_stream();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int tone = 0; tone < TONES; tone++)
        push_vector(tone, tone == 0, symbol % 2 == 0 && symbol > 0 && tone % 23 == 7, symbol > 0);
    end
    for (int tone = 16; tone <= 40; tone++) push_vector(tone, tone == 16, 0, 1);
    push_vector(40, 0, 0, 1);
    for (int tone = 40; tone <= 47; tone++) push_vector(tone, 0, 0, 1);
    push_vector(47, 0, 0, 1);
  endfunction

  // feq_valid stays high from the first vector to the last
  task automatic drive_stream();
    longint count;

    @(posedge clk);
    #(SKEW_NS);
    last_accept_cycle = -1;
    stream_done = 0;
    streaming = 1;
    foreach (stream[i]) begin
      feq_valid = 1;
      feq_tone = stream[i].tone;
      feq_flags = stream[i].flags;
      feq_data = stream[i].data;
      count = accepted;
      do begin
        @(posedge clk);
        #(SKEW_NS);
      end while (accepted == count);
    end
    feq_valid = 0;
    streaming = 0;
    stream_done = 1;
  endtask

  // test writes and reads of the power memories while the stream runs
  int accesses = 0;

  task automatic access_during_stream();
    logic [63:0] word;
    int memory;
    int address;
    bit write;

    while (!stream_done && !starved && accepted + 40 < SYMBOLS * TONES) begin
      memory = accesses % 4;
      write = (accesses / 4) % 2 == 0;
      address = ((last_tone + ACCESS_DISTANCE) % TONES) / 2;
      if (write) begin
        for (int field = 0; field < 4; field++) word[16 * field +: 16] = {1'b0, 15'(rng.next())};
        mem_write(SELECT_POWER + memory, address, word);
      end else begin
        mem_read(SELECT_POWER + memory, address, word);
        if (!starved) report_power_word(memory, address, word, "test read during the stream");
      end
      accesses++;
    end
  endtask

  // An access to the streamed word takes its cycle at most R + m + 7 cycles of clk
  // after it finds the word in flight, and feq_ready is low only within that, so the
  // stream loses at most that. Its transfer takes a memory command's 10 pclk cycles,
  // the wait, and one more for the crossing. A fill also writes one word in each edge
  // that the stream leaves its macro, four of six.
  function automatic int word_wait_cycles(int memory);
    return READ_EDGE + memory + 7;
  endfunction

  function automatic int word_command_limit(int memory, int command);
    int busy;

    busy = word_wait_cycles(memory);
    if (command == COMMAND_FILL) busy += WORDS * SLOT_CYCLES / (SLOT_CYCLES - 2);
    return COMMAND_CYCLES + int'($ceil(busy * CLK_NS / PCLK_NS)) + 1;
  endfunction

  // updates of the stream whose read of the memory came before a cycle
  function automatic int updates_read_before(int memory, longint limit_cycle);
    int count;

    count = 0;
    foreach (updates[i])
      if (updates[i].cycle + READ_EDGE + memory < limit_cycle) count++;
    return count;
  endfunction

  function automatic logic [63:0] word_after(logic [63:0] old_word, int count);
    return (count == 0) ? old_word : updates[count - 1].word;
  endfunction

  // Every line is loaded and no vector is on hold, so each vector updates both
  // lines of the memory in its tone's half.
  function automatic logic [63:0] word_replayed(logic [63:0] word, int memory, int count);
    int half;

    for (int i = updates.size() - count; i < updates.size(); i++) begin
      half = updates[i].tone % 2;
      for (int side = 0; side < 2; side++)
        word[32 * half + 16 * side +: 16] =
          power_update(word[32 * half + 16 * side +: 16], updates[i].power[2 * memory + side], model.k_pow);
    end
    return word;
  endfunction

  // test read, write or fill of a power word that a steady stream keeps updating
  int word_cases = 0;

  task automatic word_case(int memory, int command, bit alternate);
    string       name;
    string       tones;
    string       match;
    int          tone;
    int          address;
    int          vectors;
    int          limit;
    int          held_limit;
    int          command_cycles;
    longint      command_clk;
    int          cycles;
    longint      clk_cycles;
    longint      start;
    longint      finish;
    int          low_count;
    int          high_count;
    int          matched;
    int          words_read;
    logic [63:0] test_word;
    logic [63:0] old_word;
    logic [63:0] word;
    logic [31:0] unused;
    logic [31:0] low;
    logic [31:0] high;

    tone = alternate ? 2 * rng.range(0, WORDS - 1) : rng.range(0, 2 * WORDS - 1);
    address = tone / 2;
    vectors = (command == COMMAND_FILL) ? WORD_FILL_VECTORS : WORD_ACCESS_VECTORS;
    limit = word_command_limit(memory, command);
    held_limit = word_wait_cycles(memory);
    case (command)
      COMMAND_READ: name = "read";
      COMMAND_WRITE: name = "write";
      default: name = "fill";
    endcase
    name = $sformatf("%s of power memory %0d word %0d", name, memory, address);
    tones = alternate ? $sformatf("tones %0d and %0d", tone, tone + 1) : $sformatf("tone %0d", tone);

    // window set before the stream
    mem_setup(SELECT_POWER + memory, address);
    test_word = 0;
    if (command != COMMAND_READ) begin
      for (int field = 0; field < 4; field++) test_word[16 * field +: 16] = 16'(rng.range(0, 16'h4FFF));
      reg_write(ADDRESS_MEM_DATA_LOW, test_word[31:0]);
      reg_write(ADDRESS_MEM_DATA_HIGH, test_word[63:32]);
    end

    // tone t with first on every vector, or tones 2k and 2k + 1 with first on 2k
    stream.delete();
    for (int i = 0; i < vectors; i++) push_vector(tone + (alternate ? i % 2 : 0), !alternate || i % 2 == 0, 0, 0);
    word_memory = memory;
    word_address = address;
    old_word = model.memory[SELECT_POWER + memory][address];
    updates.delete();
    recording = 1;
    fork
      drive_stream();
    join_none
    wait (streaming);
    wait (updates.size() >= WORD_ACCESS_AFTER);
    repeat (rng.range(0, SLOT_CYCLES - 1)) @(posedge clk);

    // the access, which must end while the stream runs
    word_access_held = 0;
    word_access_start = -1;
    word_access_armed = 1;
    apb(1, ADDRESS_MEM_COMMAND, command, unused, command_cycles, command_clk);
    word_access_armed = 0;
    if (starved) return;
    start = word_access_start;
    finish = start + command_clk;
    if (command_cycles > limit)
      fail($sformatf("%s took %0d pclk cycles (%0d clk cycles), limit %0d", name, command_cycles, command_clk, limit));
    if (!streaming)
      fail($sformatf("%s ended %0d cycles after the stream's last vector", name, finish - last_accept_cycle));
    if (word_access_held > held_limit)
      fail($sformatf("%s held the stream for %0d cycles, limit %0d", name, word_access_held, held_limit));

    // A read returns the word after every update that read it before the access
    // took its cycle, which lies between the setup phase and the end.
    if (command == COMMAND_READ) begin
      apb(0, ADDRESS_MEM_DATA_LOW, 0, low, cycles, clk_cycles);
      apb(0, ADDRESS_MEM_DATA_HIGH, 0, high, cycles, clk_cycles);
      word = {high, low};
      model.mem_data_low = low;
      model.mem_data_high = high;
      low_count = updates_read_before(memory, start);
      high_count = updates_read_before(memory, finish);
      matched = -1;
      for (int count = low_count; count <= high_count && matched < 0; count++)
        if (word_after(old_word, count) == word) matched = count;
      if (matched < 0)
        fail($sformatf("%s returned %h, the word after none of updates %0d to %0d of the stream (%h to %h)", name,
                       word, low_count, high_count, word_after(old_word, low_count), word_after(old_word, high_count)));
    end else begin
      void'(model.write_register(ADDRESS_MEM_COMMAND, command));
    end

    // drain
    wait (stream_done);
    repeat (48) @(posedge clk);
    recording = 0;

    // After a write or fill the word holds MEM_DATA with the updates that read it
    // after the access wrote it, which is at least those read after the end and at
    // most those read after the setup phase. Every other word of a fill holds MEM_DATA.
    words_read = 0;
    if (command != COMMAND_READ) begin
      low_count = updates.size() - updates_read_before(memory, finish);
      high_count = updates.size() - updates_read_before(memory, start);
      mem_read(SELECT_POWER + memory, address, word);
      if (starved) return;
      matched = -1;
      for (int count = low_count; count <= high_count && matched < 0; count++)
        if (word_replayed(test_word, memory, count) == word) matched = count;
      if (matched < 0)
        fail($sformatf("%s left %h, neither MEM_DATA %h nor it after the last %0d to %0d updates (%h to %h)", name,
                       word, test_word, low_count, high_count, word_replayed(test_word, memory, low_count),
                       word_replayed(test_word, memory, high_count)));
      model.memory[SELECT_POWER + memory][address] = word;
      {model.mem_data_high, model.mem_data_low} = word;
    end
    if (command == COMMAND_FILL) begin
      for (int a = 0; a < WORDS; a++) begin
        mem_read(SELECT_POWER + memory, a, word);
        if (starved) return;
        report_power_word(memory, a, word, $sformatf("read back after the %s", name));
        words_read++;
      end
    end

    // the streamed word of every memory against the model
    for (int m = 0; m < 4; m++) begin
      mem_read(SELECT_POWER + m, address, word);
      if (starved) return;
      report_power_word(m, address, word, $sformatf("streamed word after the %s", name));
    end

    match = (matched < 0) ? "none" : $sformatf("%0d", matched);
    if (command != COMMAND_READ)
      $display("lanes_six: %s under %s: %0d pclk cycles (%0d clk cycles), limit %0d, stream held %0d cycles, word is MEM_DATA after the last %s updates of %0d (%0d to %0d possible)%s",
               name, tones, command_cycles, command_clk, limit, word_access_held, match, vectors, low_count,
               high_count, (command == COMMAND_FILL) ? $sformatf(", %0d words read back", words_read) : "");
    else
      $display("lanes_six: %s under %s: %0d pclk cycles (%0d clk cycles), limit %0d, stream held %0d cycles, word after update %s of %0d (%0d to %0d possible)",
               name, tones, command_cycles, command_clk, limit, word_access_held, match, vectors, low_count,
               high_count);
    word_cases++;
  endtask

  // end of run
  task automatic finish_run();
    $display("lanes_six: %0d vectors accepted in %0d cycles, %0d intervals under the streams from %0d to %0d cycles, %0d held by an access to the streamed word",
             accepted, cycle, stream_intervals, interval_min, interval_max, held_intervals);
    $display("lanes_six: longest register write %0d pclk cycles", register_worst);
    for (int m = 0; m < 4; m++)
      $display("lanes_six: power memory %0d: %0d test writes and %0d test reads under the stream, longest command %0d pclk cycles (%0d clk cycles)",
               m, command_count[1 + m][0], command_count[1 + m][1], command_worst[1 + m], command_worst_clk[1 + m]);
    $display("lanes_six: %0d export words, %0d wrong, latency %0d cycles; %0d proposals made, %0d taken, %0d dropped",
             words_exported, words_wrong, latency_worst, model.proposals_made, proposals_taken, proposals_dropped);
    if (errors == 0 && word_cases < 8) fail($sformatf("only %0d of 8 streams of one word ran", word_cases));
    if (errors == 0) begin
      $display("PASS lanes_six: LANES %0d, %0d vectors, every test access within %0d pclk cycles and each access to a streamed word within its limit, every power word equal to the model",
               LANES_EXPECTED, accepted, COMMAND_LIMIT);
      // some simulators run the process on after $finish
      $finish;
      return;
    end
    $display("FAIL lanes_six: %0d failures", errors);
    $fatal(1, "lanes_six failed");
  endtask

  initial begin
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] tone_word;
    int bits[LINES];
    int previous[LINES];
    int cycles;
    longint clk_cycles;
    int words_read;
    int wait_cycles;

    foreach (command_count[s]) begin
      command_count[s] = '{0, 0};
      command_worst[s] = 0;
      command_worst_clk[s] = 0;
    end

    // resets, then the memory clear
    repeat (3) @(posedge pclk);
    #(SKEW_NS);
    presetn = 1;
    repeat (3) @(posedge clk);
    #(SKEW_NS);
    rst_n = 1;
    wait_cycles = 0;
    while (feq_ready !== 1'b1 && wait_cycles < CLEAR_LIMIT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (feq_ready !== 1'b1) begin
      fail("feq_ready still low after the memory clear");
      finish_run();
    end

    // Lanes from ID. The failing cases run on release 1.0, whose version reads 0x01.
    apb(0, ADDRESS_ID, 0, data, cycles, clk_cycles);
    if (data[31:16] != ID_BLOCK[23:8] || !(data[15:8] inside {8'h01, ID_BLOCK[7:0]}) ||
        data[7:0] != 8'(LANES_EXPECTED)) begin
      fail($sformatf("ID reads %h, expected LANES %0d", data, LANES_EXPECTED));
      finish_run();
    end
    model.lanes = LANES_EXPECTED;

    // settings; thresholds differ by size, so a size taken from the wrong tone shows
    reg_write(ADDRESS_CONTROL, {25'd0, 3'd2, 4'd3});
    for (int b = 1; b < 16; b++)
      reg_write(ADDRESS_THRESHOLD + 12'(4 * b),
                {power_round(longint'(10 + 8 * b) << 30), power_round(longint'(300 + 60 * b) << 30)});
    for (int l = 0; l < LINES; l++) noise_level[l] = 3 + 4 * l;

    // Every line's size differs between neighbouring tones, and some lines are unloaded.
    previous = '{default: -1};
    for (int address = 0; address < TONES / 2; address++) begin
      tone_word = 0;
      for (int half = 0; half < 2; half++) begin
        for (int l = 0; l < LINES; l++) begin
          do bits[l] = rng.chance(12) ? 0 : rng.range(1, 15); while (bits[l] == previous[l]);
          previous[l] = bits[l];
          tone_word[32 * half + 4 * l +: 4] = 4'(bits[l]);
        end
      end
      mem_setup(SELECT_TONE, address);
      reg_write(ADDRESS_MEM_DATA_LOW, tone_word[31:0]);
      reg_write(ADDRESS_MEM_DATA_HIGH, tone_word[63:32]);
      reg_write(ADDRESS_MEM_COMMAND, COMMAND_WRITE);
    end

    // stream with test accesses
    build_stream();
    fork
      drive_stream();
    join_none
    wait (streaming);
    access_during_stream();
    if (starved) finish_run();
    wait (stream_done);

    // drain
    wait_cycles = 0;
    while ((cov_valid || swap_valid || model.exports.size() > 0 || wait_cycles < 48) && wait_cycles < DRAIN_LIMIT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (model.exports.size() > 0) fail($sformatf("%0d export words never left the block", model.exports.size()));
    model.count_swap_drops(model.proposals.size());
    proposals_dropped += model.proposals.size();
    model.proposals.delete();

    // counters and every word of the four power memories that the stream used
    reg_check(ADDRESS_SWAP_DROPS);
    reg_check(ADDRESS_GROUP_DROPS);
    reg_check(ADDRESS_STATUS);
    words_read = 0;
    for (int m = 0; m < 4; m++) begin
      for (int address = 0; address < TONES / 2; address++) begin
        mem_read(SELECT_POWER + m, address, word);
        if (starved) break;
        report_power_word(m, address, word, "read back after the stream");
        words_read++;
      end
    end
    $display("lanes_six: %0d power words read back after the stream", words_read);
    if (accesses < 16) fail($sformatf("only %0d test accesses under the stream", accesses));
    if (stream_intervals < SYMBOLS * TONES - 1) fail($sformatf("only %0d intervals under the stream", stream_intervals));
    if (model.proposals_made == 0 || words_exported == 0) fail("no proposal or no export word in the run");

    // A stream of one word and a test read, write or fill of it, on every line at size 4.
    // The transfers are timed against their own limits, so the starvation limit
    // only ends a run that the stream's end would not release.
    transfer_limit = WORD_TRANSFER_LIMIT;
    mem_setup(SELECT_TONE, 0);
    reg_write(ADDRESS_MEM_DATA_LOW, 32'h4444_4444);
    reg_write(ADDRESS_MEM_DATA_HIGH, 32'h4444_4444);
    mem_command(SELECT_TONE, COMMAND_FILL);
    word_case(0, COMMAND_READ, 0);
    word_case(1, COMMAND_READ, 1);
    word_case(2, COMMAND_READ, 0);
    word_case(3, COMMAND_READ, 1);
    word_case(1, COMMAND_WRITE, 0);
    word_case(2, COMMAND_WRITE, 1);
    word_case(0, COMMAND_FILL, 1);
    word_case(3, COMMAND_FILL, 0);
    if (starved) finish_run();
    reg_check(ADDRESS_GROUP_DROPS);
    reg_check(ADDRESS_STATUS);
    reg_check(ADDRESS_SWAP_DROPS);
    finish_run();
  end

endmodule
