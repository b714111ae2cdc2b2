// Six-lane run of SWAP_ENABLE: low lines switched off while proposals are left over
`timescale 1ns/1ps

module lanes_six_swap_tb;
  import nse_model_pkg::*;

  localparam real CLK_NS = 8.0;
  localparam real PCLK_NS = 20.0;
  localparam real SKEW_NS = 1.0;
  localparam int  LANES_EXPECTED = 6;
  localparam int  SLOT_CYCLES = 6;
  localparam int  CLEAR_LIMIT = 600;
  localparam int  TRANSFER_LIMIT = 400;
  localparam int  DRAIN_LIMIT = 2000;

  // With lines 0 to 2 off, line l enters the FIFO at edge 11 + l (14 to 18), and the
  // loading controller samples the FIFO's head register one edge later.
  localparam int  FIRST_PORT_EDGE = 15;
  localparam logic [7:0] LOW_LINES_OFF = 8'hF8;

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
  bit        stream_start = 0;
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
    #(5_000_000.0);
    fail("watchdog: the run did not finish in 5 ms");
    finish_run();
  end

  // acceptances; each tone is sent once, so it names its vector
  longint accepted = 0;
  longint last_accept_cycle = -1;
  longint accept_cycle[int];
  int     stream_intervals = 0;

  always @(posedge clk) begin
    if (rst_n && feq_valid && feq_ready) accept_vector();
  end

  function automatic void accept_vector();
    bit group_done;

    if (last_accept_cycle >= 0 && !stream_done && stream_start) begin
      if (cycle - last_accept_cycle != SLOT_CYCLES)
        fail($sformatf("vector accepted %0d cycles after the last one under a steady stream", cycle - last_accept_cycle));
      stream_intervals++;
    end
    model.accept(feq_tone, feq_data, feq_flags, cycle, group_done);
    accept_cycle[int'(feq_tone)] = cycle;
    accepted++;
    last_accept_cycle = cycle;
  endfunction

  // export words
  always @(posedge clk) begin
    if (rst_n && cov_valid && cov_ready) check_export();
  end

  function automatic void check_export();
    export_word_t head;

    if (model.exports.size() == 0) begin
      fail($sformatf("export word %h with none expected", cov_data));
      return;
    end
    head = model.exports.pop_front();
    if (cov_data != head.data || cov_group != 6'(head.group))
      fail($sformatf("group %0d entry %0d: cov_data %h, model %h", head.group, head.entry, cov_data, head.data));
  endfunction

  // proposals, against the model's list with each line's enable at its judge edge
  int     swap_drops_slack = 0;
  longint proposals_taken = 0;
  longint proposals_dropped = 0;
  int     port_cycle[int][LINES];
  int     dropped_lines[int][$];
  int     either_lines[int];

  always @(posedge clk) begin
    if (rst_n && swap_valid && swap_ready) check_proposal(swap_data);
  end

  function automatic void settle_front(bit sent);
    int state;
    int tone;

    state = model.proposal_enable(0);
    tone = int'(model.proposals[0][9:0]);
    if (state == ENABLE_EITHER) either_lines[tone]++;
    if (!sent && state == ENABLE_ON) begin
      dropped_lines[tone].push_back(model.proposal_line[0]);
      proposals_dropped++;
      model.count_swap_drops(1);
    end
    if (!sent && state == ENABLE_EITHER) swap_drops_slack++;
    model.drop_proposal_front();
  endfunction

  function automatic void check_proposal(logic [31:0] word);
    int index;

    index = -1;
    for (int i = 0; i < model.proposals.size(); i++) begin
      if (model.proposals[i] == word && model.proposal_enable(i) != ENABLE_OFF) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("proposal %h (tone %0d line %0d) is not in the model's list of enabled lines", word, word[9:0],
                     word[12:10]));
      return;
    end
    for (int i = 0; i < index; i++) settle_front(0);
    settle_front(1);
    port_cycle[int'(word[9:0])][int'(word[12:10])] = int'(cycle);
    proposals_taken++;
  endfunction

  // APB transfer; a SWAP_ENABLE write opens its window at the setup phase and closes it at the end
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    int cycles;
    bit error;

    @(posedge pclk);
    #(SKEW_NS);
    if (write && address == ADDRESS_SWAP_ENABLE) model.swap_write_begin(data, cycle);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_penable && apb_pready) break;
      if (cycles == TRANSFER_LIMIT) begin
        fail($sformatf("transfer to %h still open after %0d pclk cycles", address, cycles));
        finish_run();
      end
      #(SKEW_NS);
      apb_penable = 1;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (write && address == ADDRESS_SWAP_ENABLE) model.swap_write_end(cycle);
    #(SKEW_NS);
    apb_psel = 0;
    apb_penable = 0;
    if (error) fail($sformatf("%s of %h ended with apb_pslverr", write ? "write" : "read", address));
    if (write) void'(model.write_register(address, data));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;

    apb(1, address, data, unused);
  endtask

  task automatic reg_check(logic [11:0] address, int slack = 0);
    logic [31:0] data;
    logic [31:0] expected;

    apb(0, address, 0, data);
    void'(model.read_register(address, expected));
    if (data < expected || data > expected + 32'(slack))
      fail($sformatf("read of %h returned %h, model %h%s", address, data, expected,
                     slack > 0 ? $sformatf(" to %0d more", slack) : ""));
  endtask

  // Every loaded line has an error on every vector, so at thresholds of zero it proposes.
  vector_t stream[$];

  function automatic void build_stream(int count);
    vector_t item;

    for (int tone = 0; tone < count; tone++) begin
      item.tone = 10'(tone);
      item.flags = {1'b1, 1'b0, tone == 0};
      item.data = 0;
      for (int l = 0; l < LINES; l++) begin
        item.data[28 * l +: 14] = 14'(32 + rng.range(3, 20));
        item.data[28 * l + 14 +: 14] = 14'(32 - rng.range(3, 20));
      end
      stream.push_back(item);
    end
  endfunction

  initial begin
    longint count;

    wait (stream_start);
    @(posedge clk);
    #(SKEW_NS);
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
    stream_done = 1;
  end

  // per vector: the enable of each line at its judge edge, or -1 where a write made either possible
  function automatic int vector_mask(int tone);
    int mask;
    int state;

    mask = 0;
    for (int l = 0; l < LINES; l++) begin
      state = model.line_enable(l, accept_cycle[tone] + judge_offset(LANES_EXPECTED, l / 2));
      if (state == ENABLE_EITHER) return -1;
      mask |= state << l;
    end
    return mask;
  endfunction

  // R17: with lines 0 to 2 off, lines 3 to 7 leave at consecutive edges and at most one is
  // dropped; with every line on, two or three are dropped. The last vector has no successor.
  int vectors_by_mask[2];
  int drops_by_mask[2][4];
  int vectors_unsure = 0;

  task automatic judge_vectors(int count);
    int mask;
    int kind;
    int drops;

    vectors_by_mask = '{0, 0};
    drops_by_mask = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    for (int tone = 0; tone < count - 1; tone++) begin
      mask = vector_mask(tone);
      if (mask < 0) begin
        vectors_unsure++;
        continue;
      end
      drops = dropped_lines.exists(tone) ? dropped_lines[tone].size() : 0;
      if (mask == 8'hFF) kind = 0;
      else if (mask == LOW_LINES_OFF) kind = 1;
      else begin
        fail($sformatf("tone %0d judged with mask %h, which no write set", tone, mask));
        continue;
      end
      vectors_by_mask[kind]++;
      drops_by_mask[kind][(drops > 3) ? 3 : drops]++;
      if (kind == 0 && (drops < 2 || drops > 3))
        fail($sformatf("tone %0d, every line on: %0d proposals dropped, expected two or three", tone, drops));
      if (kind == 1 && drops > 1)
        fail($sformatf("tone %0d, lines 0 to 2 off: %0d proposals dropped, expected at most one", tone, drops));
      if (kind == 1) begin
        for (int l = 3; l < LINES; l++) begin
          if (dropped_lines.exists(tone) && l inside {dropped_lines[tone]}) continue;
          if (!port_cycle.exists(tone) || port_cycle[tone][l] == 0) begin
            fail($sformatf("tone %0d: line %0d never left with lines 0 to 2 off", tone, l));
          end else if (port_cycle[tone][l] - accept_cycle[tone] != FIRST_PORT_EDGE + l - 3) begin
            fail($sformatf("tone %0d: line %0d at the port %0d edges after acceptance, expected %0d", tone, l,
                           port_cycle[tone][l] - accept_cycle[tone], FIRST_PORT_EDGE + l - 3));
          end
        end
        for (int l = 0; l < 3; l++)
          if (port_cycle.exists(tone) && port_cycle[tone][l] != 0) fail($sformatf("tone %0d: line %0d left while off", tone, l));
      end
    end
  endtask

  task automatic finish_run();
    $display("lanes_six_swap: %0d vectors accepted in %0d cycles, %0d intervals under the stream", accepted, cycle,
             stream_intervals);
    $display("lanes_six_swap: %0d proposals made, %0d taken, %0d dropped, %0d left out either way", model.proposals_made,
             proposals_taken, proposals_dropped, swap_drops_slack);
    $display("lanes_six_swap: every line on: %0d vectors, dropping 0/1/2/3: %0d %0d %0d %0d", vectors_by_mask[0],
             drops_by_mask[0][0], drops_by_mask[0][1], drops_by_mask[0][2], drops_by_mask[0][3]);
    $display("lanes_six_swap: lines 0 to 2 off: %0d vectors, dropping 0/1/2/3: %0d %0d %0d %0d", vectors_by_mask[1],
             drops_by_mask[1][0], drops_by_mask[1][1], drops_by_mask[1][2], drops_by_mask[1][3]);
    $display("lanes_six_swap: %0d vectors judged during a write", vectors_unsure);
    if (errors == 0) begin
      $display("PASS lanes_six_swap: LANES %0d, %0d vectors, drops and port edges as the specification states",
               LANES_EXPECTED, accepted);
      $finish;
    end
    $display("FAIL lanes_six_swap: %0d failures", errors);
    $fatal(1, "lanes_six_swap failed");
  endtask

  initial begin
    logic [31:0] data;
    int waited;
    int vectors;

    vectors_by_mask = '{0, 0};
    drops_by_mask = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};

    // resets, then the memory clear
    repeat (3) @(posedge pclk);
    #(SKEW_NS);
    presetn = 1;
    repeat (3) @(posedge clk);
    #(SKEW_NS);
    rst_n = 1;
    waited = 0;
    while (feq_ready !== 1'b1 && waited < CLEAR_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (feq_ready !== 1'b1) begin
      fail("feq_ready still low after the memory clear");
      finish_run();
    end

    apb(0, ADDRESS_ID, 0, data);
    if (data[31:8] != ID_BLOCK || data[7:0] != 8'(LANES_EXPECTED)) begin
      fail($sformatf("ID reads %h, expected %h%02h", data, ID_BLOCK, LANES_EXPECTED));
      finish_run();
    end
    model.lanes = LANES_EXPECTED;
    reg_check(ADDRESS_SWAP_ENABLE);

    // every line at 4-QAM, proposing on every vector
    reg_write(ADDRESS_CONTROL, {25'd0, 3'd1, 4'd0});
    for (int b = 1; b < 16; b++) reg_write(ADDRESS_THRESHOLD + 12'(4 * b), 32'h0);
    reg_write(ADDRESS_MEM_SELECT, SELECT_TONE);
    reg_write(ADDRESS_MEM_DATA_LOW, {8{4'd2}});
    reg_write(ADDRESS_MEM_DATA_HIGH, {8{4'd2}});
    reg_write(ADDRESS_MEM_COMMAND, COMMAND_FILL);

    // Lines 0 to 2 go off and on again twice while the stream runs, each write at a random
    // point of the slot.
    vectors = 200;
    build_stream(vectors);
    stream_start = 1;
    for (int round = 0; round < 4; round++) begin
      while (accepted < 30 + 40 * round) @(posedge clk);
      repeat (rng.range(0, 2 * SLOT_CYCLES)) @(posedge clk);
      reg_write(ADDRESS_SWAP_ENABLE, (round % 2 == 0) ? LOW_LINES_OFF : 8'hFF);
    end
    reg_write(ADDRESS_SWAP_ENABLE, LOW_LINES_OFF);
    wait (stream_done);

    // drain, then the counters
    waited = 0;
    while ((cov_valid || swap_valid || model.exports.size() > 0 || waited < 48) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (model.exports.size() > 0) fail($sformatf("%0d export words never left the block", model.exports.size()));
    while (model.proposals.size() > 0) settle_front(0);
    reg_check(ADDRESS_SWAP_DROPS, swap_drops_slack);
    reg_check(ADDRESS_SWAP_ENABLE);
    reg_check(ADDRESS_GROUP_DROPS);

    judge_vectors(vectors);
    if (vectors_by_mask[0] < 40 || vectors_by_mask[1] < 40)
      fail("too few vectors judged on either side of the writes");
    if (stream_intervals < vectors - 1) fail($sformatf("only %0d intervals under the stream", stream_intervals));
    finish_run();
  end

endmodule
