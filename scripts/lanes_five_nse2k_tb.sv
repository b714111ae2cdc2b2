// Five-lane run of nse2k: test accesses to a power word that a steady stream keeps updating
`timescale 1ns/1ps

module lanes_five_nse2k_tb;
  import nse_model_pkg::*;

`ifndef NSE2K
  initial $fatal(1, "lanes_five_nse2k_tb is built for nse2k and needs the NSE2K define");
`endif

  localparam real CLK_NS = 8.0;
  localparam real PCLK_NS = 20.0;
  localparam real SKEW_NS = 1.0;
  localparam int  LANES_EXPECTED = 5;
  localparam int  SLOT_CYCLES = 8;
  localparam int  CLEAR_LIMIT = 600;

  // Pair m reads at R + m and writes back at R + m + 5, with R = 9 at five lanes.
  // Pair 3 has the layout's relay stage, so it reads one edge earlier and writes
  // one edge later, and its window of eight edges fills the slot.
  localparam int  READ_EDGE = 9;
  localparam logic [3:0] RELAYED_PAIRS = 4'b1000;

  // Tones 1,500 and 1,501 alternate, so every vector updates word 750 (bank 1,
  // word 238) of every pair. Its twin in bank 0 is word 238.
  localparam int  STREAM_TONE = 1500;
  localparam int  STREAM_WORD = STREAM_TONE / 2;
  localparam int  TWIN_WORD = STREAM_WORD ^ 512;
  localparam int  STREAM_LIMIT = 1500;
  localparam int  STREAM_TAIL = 24;
  localparam int  RELAYED_READS = 6;
  localparam int  K_POW = 3;

  // Transfer limits in pclk cycles, counted from the setup phase to apb_pready.
  // A memory access to a free macro takes 9 or 10, and one that waits D ns in the
  // core ends at most ceil(D / 20 ns) cycles later.
  // A direct pair's streamed word is in flight for six edges, and the access
  // takes the cycle after the write-back: at most 7 clk cycles (56 ns, 3 pclk
  // cycles), and we allow one more for the crossing, as the six-lane run does.
  // An access to the relayed pair's word takes its cycle at most R + m + 8 = 20
  // cycles after it first finds the word in flight, one more than R + m + 7 of a
  // six-edge window because this window is one edge longer at each end. It may
  // meet the read edge the cycle before, so it waits 21 cycles (168 ns, 9 pclk
  // cycles) at most.
  // A fill writes the other 1,023 words in at least 6 of every 8 cycles, since
  // the stream holds the pair only at its read and write edges, and waits up to
  // 21 cycles at the streamed word: 1,389 cycles (556 pclk cycles) more than a
  // single access.
  localparam int  DIRECT_LIMIT = 14;
  localparam int  RELAYED_LIMIT = 19;
  localparam int  FILL_LIMIT = 566;
  localparam int  TRANSFER_LIMIT = 8000;

  // While an access to the relayed pair's word holds feq_ready low, the last
  // vector accepted before the hold writes back at R + m + 6 after its
  // acceptance, the access takes the next cycle, and feq_ready is high again one
  // cycle later. The next vector then comes at most R + m + 9 cycles after it.
  localparam int  INTERVAL_LIMIT = READ_EDGE + 3 + 9;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         feq_valid = 0;
  wire          feq_ready;
  logic [223:0] feq_data = 0;
  logic [10:0]  feq_tone = 0;
  logic [2:0]   feq_flags = 0;
  wire          cov_valid;
  logic         cov_ready = 1;
  wire  [63:0]  cov_data;
  wire  [6:0]   cov_group;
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
  bit        stream_start = 0;
  bit        stream_done = 0;
  bit        accesses_done = 0;
  longint    tail_end = 0;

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
    #(5_000_000.0);
    fail("watchdog: the run did not finish in 5 ms");
    finish_run();
  end

  // acceptances, with each vector's tone and line powers for the replay below
  bit     streaming = 0;
  longint accepted = 0;
  longint last_accept_cycle = -1;
  int     interval_min = 1 << 30;
  int     interval_max = 0;
  longint intervals_held = 0;
  longint update_cycle[$];
  int     update_tone[$];
  int     update_power[$];

  always @(posedge clk) begin
    if (rst_n && feq_valid && feq_ready) accept_vector();
  end

  function automatic void accept_vector();
    bit group_done;
    int interval;

    if (streaming && last_accept_cycle >= 0) begin
      interval = int'(cycle - last_accept_cycle);
      if (interval < interval_min) interval_min = interval;
      if (interval > interval_max) interval_max = interval;
      if (interval > SLOT_CYCLES) intervals_held++;
      if (interval < SLOT_CYCLES || interval > INTERVAL_LIMIT)
        fail($sformatf("vector accepted %0d cycles after the last one under a steady stream, slot %0d, limit %0d",
                       interval, SLOT_CYCLES, INTERVAL_LIMIT));
    end
    model.accept(feq_tone, feq_data, feq_flags, cycle, group_done);
    accepted++;
    last_accept_cycle = cycle;
    update_cycle.push_back(cycle);
    update_tone.push_back(int'(feq_tone));
    for (int l = 0; l < LINES; l++)
      update_power.push_back(model.error_re[l] * model.error_re[l] + model.error_im[l] * model.error_im[l]);
  endfunction

  // The stream neither completes a group nor judges a vector.
  always @(posedge clk) begin
    if (rst_n && cov_valid) fail($sformatf("export word %h of group %0d with none expected", cov_data, cov_group));
    if (rst_n && swap_valid) fail($sformatf("proposal %h with none expected", swap_data));
  end

  // streamed word of a pair after vectors from + 1 to upto, by the model's update
  function automatic logic [63:0] replay(logic [63:0] word, int pair, int from, int upto);
    int half;
    int line;

    for (int k = from; k < upto; k++) begin
      half = update_tone[k] % 2;
      for (int side = 0; side < 2; side++) begin
        line = 2 * pair + side;
        word[32 * half + 16 * side +: 16] =
          power_update(word[32 * half + 16 * side +: 16], update_power[LINES * k + line], K_POW);
      end
    end
    return word;
  endfunction

  function automatic int write_offset(int pair);
    return READ_EDGE + pair + 5 + int'(RELAYED_PAIRS[pair]);
  endfunction

  // Updates of the pair whose write-back landed before a cycle; an access that
  // began at start and ended at finish lands after update lo to hi.
  function automatic int updates_landed(int pair, longint at);
    int count;

    count = 0;
    foreach (update_cycle[k]) if (update_cycle[k] + write_offset(pair) < at) count++;
    return count;
  endfunction

  // The streamed word of each pair is known as a base word written after update
  // chain_lo to chain_hi: zero from the clear, then a fill's or test write's data.
  logic [63:0] chain_base[4];
  int          chain_lo[4];
  int          chain_hi[4];

  // A word read from the streamed address must be the base after some updates
  // that the access could have followed.
  function automatic bit match_chain(input int pair, input logic [63:0] word, input int lo, input int hi,
                                     output int base_at, output int read_at);
    logic [63:0] value;

    for (int b = chain_lo[pair]; b <= chain_hi[pair]; b++) begin
      value = replay(chain_base[pair], pair, b, (lo > b) ? lo : b);
      for (int r = (lo > b) ? lo : b; r <= hi; r++) begin
        if (value == word) begin
          base_at = b;
          read_at = r;
          return 1;
        end
        if (r < hi) value = replay(value, pair, r, r + 1);
      end
    end
    return 0;
  endfunction

  // APB transfer; cycles counts pclk edges from the setup phase to the end
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output int cycles, output longint start, output longint finish);
    bit error;

    read_data = 0;
    cycles = 0;
    start = cycle;
    finish = cycle;
    if (starved) return;
    @(posedge pclk);
    #(SKEW_NS);
    start = cycle;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_penable && apb_pready) break;
      if (cycles == TRANSFER_LIMIT) begin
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
    finish = cycle;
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
    longint start;
    longint finish;

    apb(1, address, data, unused, cycles, start, finish);
    if (starved) return;
    if (cycles > register_worst) register_worst = cycles;
    void'(model.write_register(address, data));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    longint start;
    longint finish;

    apb(0, address, 0, data, cycles, start, finish);
    if (cycles > register_worst) register_worst = cycles;
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;

    reg_read(address, data);
    if (starved) return;
    void'(model.read_register(address, expected));
    if (data != expected) fail($sformatf("read of %h returned %h, model %h", address, data, expected));
  endtask

  // memory window
  task automatic mem_setup(int select, int address);
    if (model.mem_select != 4'(select)) reg_write(ADDRESS_MEM_SELECT, select);
    if (model.mem_address != 10'(address)) reg_write(ADDRESS_MEM_ADDRESS, address);
  endtask

  task automatic mem_data(logic [63:0] word);
    reg_write(ADDRESS_MEM_DATA_LOW, word[31:0]);
    reg_write(ADDRESS_MEM_DATA_HIGH, word[63:32]);
  endtask

  function automatic string command_name(int command);
    if (command == COMMAND_READ) return "read";
    if (command == COMMAND_WRITE) return "write";
    return "fill";
  endfunction

  // A command made under the stream must end within its limit while the stream
  // still runs.
  int     access_worst[string];
  longint access_worst_clk[string];
  int     access_count[string];

  task automatic mem_command(input int command, input int limit, input string kind, output longint start,
                             output longint finish);
    logic [31:0] unused;
    int cycles;

    apb(1, ADDRESS_MEM_COMMAND, command, unused, cycles, start, finish);
    if (starved) return;
    void'(model.write_register(ADDRESS_MEM_COMMAND, command));
    if (!access_count.exists(kind)) begin
      access_count[kind] = 0;
      access_worst[kind] = 0;
      access_worst_clk[kind] = 0;
    end
    access_count[kind]++;
    if (cycles > access_worst[kind]) begin
      access_worst[kind] = cycles;
      access_worst_clk[kind] = finish - start;
    end
    if (cycles > limit)
      fail($sformatf("%s took %0d pclk cycles (%0d clk cycles), limit %0d", kind, cycles, finish - start, limit));
    if (stream_start && !accesses_done && stream_done) begin
      starved = 1;
      fail($sformatf("%s ended after the stream had stopped at %0d vectors", kind, accepted));
    end
  endtask

  task automatic mem_read_data(output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;

    reg_read(ADDRESS_MEM_DATA_LOW, low);
    reg_read(ADDRESS_MEM_DATA_HIGH, high);
    word = {high, low};
  endtask

  function automatic int pair_limit(int pair, bit streamed);
    if (!streamed) return DIRECT_LIMIT;
    return RELAYED_PAIRS[pair] ? RELAYED_LIMIT : DIRECT_LIMIT;
  endfunction

  function automatic string access_kind(int command, int pair, bit streamed);
    return $sformatf("%s of the %s word of %s pair %0d", command_name(command), streamed ? "streamed" : "other",
                     RELAYED_PAIRS[pair] ? "relayed" : "direct", pair);
  endfunction

  // test read of the streamed word under the stream, against the model's updates
  task automatic read_streamed(int pair);
    logic [63:0] word;
    longint start;
    longint finish;
    int lo;
    int hi;
    int base_at;
    int read_at;
    string kind;

    kind = access_kind(COMMAND_READ, pair, 1);
    mem_setup(SELECT_POWER + pair, STREAM_WORD);
    mem_command(COMMAND_READ, pair_limit(pair, 1), kind, start, finish);
    if (starved) return;
    mem_read_data(word);
    lo = updates_landed(pair, start);
    hi = updates_landed(pair, finish);
    if (!match_chain(pair, word, lo, hi, base_at, read_at)) begin
      fail($sformatf("%s returned %h, which is the model's word after none of updates %0d to %0d from %h written after update %0d to %0d",
                     kind, word, lo, hi, chain_base[pair], chain_lo[pair], chain_hi[pair]));
      return;
    end
    $display("lanes_five: %s in %0d clk cycles returned the word after update %0d (landed %0d to %0d)", kind,
             finish - start, read_at, lo, hi);
  endtask

  // test read of another word, which holds data from before the stream or a fill
  task automatic read_other(int pair, int address, logic [63:0] expected);
    logic [63:0] word;
    longint start;
    longint finish;
    string kind;

    kind = access_kind(COMMAND_READ, pair, 0);
    mem_setup(SELECT_POWER + pair, address);
    mem_command(COMMAND_READ, DIRECT_LIMIT, kind, start, finish);
    if (starved) return;
    mem_read_data(word);
    if (word != expected) fail($sformatf("%s at %0d returned %h, expected %h", kind, address, word, expected));
  endtask

  // A test write or fill restarts the chain at its data, written after one of
  // the updates that could land before it.
  task automatic write_streamed(int pair, int command, logic [63:0] word);
    longint start;
    longint finish;
    string kind;

    kind = (command == COMMAND_FILL) ? $sformatf("fill of %s pair %0d", RELAYED_PAIRS[pair] ? "relayed" : "direct", pair)
                                     : access_kind(command, pair, 1);
    mem_setup(SELECT_POWER + pair, (command == COMMAND_WRITE) ? STREAM_WORD : model.mem_address);
    mem_data(word);
    mem_command(command, (command == COMMAND_FILL) ? FILL_LIMIT : pair_limit(pair, 1), kind, start, finish);
    if (starved) return;
    chain_base[pair] = word;
    chain_lo[pair] = updates_landed(pair, start);
    chain_hi[pair] = updates_landed(pair, finish);
    $display("lanes_five: %s in %0d clk cycles, written after update %0d to %0d", kind, finish - start,
             chain_lo[pair], chain_hi[pair]);
  endtask

  // vectors near the constellation of size 4, with a noise level for each line
  int noise_level[LINES];

  function automatic int clamp_sample(int value);
    if (value > 8191) return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  function automatic logic [223:0] vector_data(int tone);
    logic [223:0] data;
    int top;
    int point_re;
    int point_im;
    int re;
    int im;

    data = 0;
    for (int l = 0; l < LINES; l++) begin
      top = largest_coordinate(model.tone_bits(tone, l));
      decide(rng.range(-32 * top - 32, 32 * top + 31), rng.range(-32 * top - 32, 32 * top + 31),
             model.tone_bits(tone, l), point_re, point_im);
      re = clamp_sample(32 * point_re + rng.range(-noise_level[l], noise_level[l]));
      im = clamp_sample(32 * point_im + rng.range(-noise_level[l], noise_level[l]));
      data[28 * l +: 14] = 14'(re);
      data[28 * l + 14 +: 14] = 14'(im);
    end
    return data;
  endfunction

  // feq_valid stays high from the first vector to the last; the stream ends a
  // tail after the accesses, or at its limit if an access never ends
  initial begin
    longint count;
    int tone;

    wait (stream_start);
    @(posedge clk);
    #(SKEW_NS);
    streaming = 1;
    while (accepted < STREAM_LIMIT && !(accesses_done && accepted >= tail_end)) begin
      tone = STREAM_TONE + int'(accepted % 2);
      feq_valid = 1;
      feq_tone = 11'(tone);
      feq_flags = {1'b0, 1'b0, tone % 2 == 0};
      feq_data = vector_data(tone);
      count = accepted;
      do begin
        @(posedge clk);
        #(SKEW_NS);
      end while (accepted == count);
    end
    feq_valid = 0;
    streaming = 0;
    stream_done = 1;
  end

  // end of run
  task automatic finish_run();
    string kind;

    $display("lanes_five: %0d vectors accepted in %0d cycles, intervals under the stream %0d to %0d cycles, %0d longer than the slot",
             accepted, cycle, interval_min, interval_max, intervals_held);
    $display("lanes_five: longest register transfer %0d pclk cycles", register_worst);
    if (access_count.first(kind)) begin
      do
        $display("lanes_five: %0d x %s, longest %0d pclk cycles (%0d clk cycles)", access_count[kind], kind,
                 access_worst[kind], access_worst_clk[kind]);
      while (access_count.next(kind));
    end
    if (errors == 0) begin
      $display("PASS lanes_five_nse2k: LANES %0d, %0d vectors, every access to the streamed word ended under the stream within its limit (relayed pair %0d, direct pair %0d, fill %0d pclk cycles) with the model's word",
               LANES_EXPECTED, accepted, RELAYED_LIMIT, DIRECT_LIMIT, FILL_LIMIT);
      $finish;
    end else begin
      $display("FAIL lanes_five_nse2k: %0d failures", errors);
      $fatal(1, "lanes_five_nse2k failed");
    end
  endtask

  // pair 3's fill data and test write, and pair 0's test write
  localparam logic [63:0] FILL_WORD = 64'h6C31_5A17_4E29_7B05;
  localparam logic [63:0] RELAYED_WORD = 64'h7A40_7B81_79C2_7803;
  localparam logic [63:0] DIRECT_WORD = 64'h7904_7A45_7B86_78C7;

  initial begin
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] expected;
    int wait_cycles;
    int base_at;
    int read_at;
    int words_read;
    int total;
    longint start;
    longint finish;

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

    // nse2k at five lanes, from ID
    reg_read(ADDRESS_ID, data);
    if (data[31:8] != ID_BLOCK || data[7:0] != 8'(LANES_EXPECTED)) begin
      fail($sformatf("ID reads %h, expected %h%02h", data, ID_BLOCK, LANES_EXPECTED));
      finish_run();
    end
    model.lanes = LANES_EXPECTED;
    reg_write(ADDRESS_CONTROL, K_POW);
    for (int l = 0; l < LINES; l++) noise_level[l] = 6 + 10 * l;

    // size 4 on every line of every tone
    mem_setup(SELECT_TONE, 0);
    mem_data({16{4'd4}});
    mem_command(COMMAND_FILL, TRANSFER_LIMIT, "fill of the tone table", start, finish);

    for (int pair = 0; pair < 4; pair++) begin
      chain_base[pair] = model.memory[SELECT_POWER + pair][STREAM_WORD];
      chain_lo[pair] = 0;
      chain_hi[pair] = 0;
    end

    // accesses under the stream
    stream_start = 1;
    wait (streaming);
    read_streamed(0);
    for (int i = 0; i < RELAYED_READS; i++) read_streamed(3);
    write_streamed(3, COMMAND_FILL, FILL_WORD);
    read_streamed(3);
    read_other(3, TWIN_WORD, FILL_WORD);
    read_other(3, STREAM_WORD + 1, FILL_WORD);
    write_streamed(3, COMMAND_WRITE, RELAYED_WORD);
    write_streamed(0, COMMAND_WRITE, DIRECT_WORD);
    read_streamed(3);
    read_streamed(0);
    tail_end = accepted + STREAM_TAIL;
    accesses_done = 1;
    if (starved) finish_run();
    wait (stream_done);
    repeat (48) @(posedge clk);

    // Every word of pair 3 holds the fill's data but the streamed word, whose
    // test write came last and took every later update.
    reg_check(ADDRESS_STATUS);
    reg_check(ADDRESS_GROUP_DROPS);
    words_read = 0;
    total = updates_landed(0, cycle);
    for (int address = 0; address < WORDS; address++) begin
      mem_setup(SELECT_POWER + 3, address);
      mem_command(COMMAND_READ, DIRECT_LIMIT, "read of pair 3 after the stream", start, finish);
      if (starved) break;
      mem_read_data(word);
      words_read++;
      if (address != STREAM_WORD) begin
        if (word != FILL_WORD) fail($sformatf("pair 3 word %0d reads %h after the stream, fill %h", address, word, FILL_WORD));
      end else if (!match_chain(3, word, total, total, base_at, read_at)) begin
        fail($sformatf("pair 3 streamed word reads %h after the stream, which is the test write %h after none of the updates from %0d to %0d",
                       word, RELAYED_WORD, chain_lo[3], chain_hi[3]));
      end else begin
        $display("lanes_five: pair 3 streamed word after the stream is the test write after update %0d and %0d updates more",
                 base_at, total - base_at);
      end
    end

    // pair 0 took a test write, pairs 1 and 2 only the stream
    for (int pair = 0; pair < 3; pair++) begin
      mem_setup(SELECT_POWER + pair, STREAM_WORD);
      mem_command(COMMAND_READ, DIRECT_LIMIT, "read after the stream", start, finish);
      if (starved) break;
      mem_read_data(word);
      words_read++;
      if (pair > 0) begin
        expected = model.memory[SELECT_POWER + pair][STREAM_WORD];
        if (word != expected || word != replay(64'd0, pair, 0, total))
          fail($sformatf("pair %0d streamed word reads %h after the stream, model %h", pair, word, expected));
      end else if (!match_chain(0, word, total, total, base_at, read_at)) begin
        fail($sformatf("pair 0 streamed word reads %h after the stream, which is the test write %h after none of the updates from %0d to %0d",
                       word, DIRECT_WORD, chain_lo[0], chain_hi[0]));
      end
      read_other(pair, TWIN_WORD, 64'd0);
    end
    $display("lanes_five: %0d power words read back after the stream", words_read);
    if (total != accepted) fail($sformatf("%0d updates landed of %0d vectors", total, accepted));
    finish_run();
  end

endmodule
