// ============================================================================
// poteau_qkv_tb.sv
// Self-checking top-level testbench of Poteau-QKV
// ============================================================================

module poteau_qkv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qkv_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic          clk;
  logic          cfg_clk;
  logic          rst_n;
  logic          cfg_rst_n;

  logic          wgt_valid;
  logic          wgt_ready;
  logic [511:0]  wgt_data;
  logic          wgt_last;

  logic          act_valid;
  logic          act_ready;
  logic [127:0]  act_data;
  logic          act_last;

  logic          qry_valid;
  logic          qry_ready;
  logic [63:0]   qry_data;
  logic          qry_last;

  logic          m_axi_awvalid;
  logic          m_axi_awready;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic [3:0]    m_axi_awcache;
  logic [2:0]    m_axi_awprot;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_bvalid;
  logic          m_axi_bready;
  logic [1:0]    m_axi_bresp;

  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [11:0]   s_axil_awaddr;
  logic [2:0]    s_axil_awprot;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [11:0]   s_axil_araddr;
  logic [2:0]    s_axil_arprot;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;

  logic          irq;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  poteau_qkv dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // cfg_clk toggles on every clk rising edge from the same process, so its
  // rising edges coincide with every second clk edge and no bench delta
  // separates the two domains.
  real     period_ns;
  realtime clk_high;
  realtime clk_low;
  longint  cycle;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    clk_high  = (period_ps / 2) * 1ps;
    clk_low   = (period_ps - period_ps / 2) * 1ps;
    $display("clk period %0d ps, cfg_clk period %0d ps", period_ps, 2 * period_ps);
    clk       = 1'b0;
    cfg_clk   = 1'b0;
    cycle     = 0;
    forever begin
      #(clk_low);
      cycle   = cycle + 1;
      clk     = 1'b1;
      cfg_clk = ~cfg_clk;
      #(clk_high);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  string  test_name;
  string  section_name;
  int     error_count;
  longint watchdog_cycles;
  bit     finishing;

  localparam int ERROR_LIMIT = 12;

  // A section of a run that holds several is named after the run
  function automatic string run_label();
    if (section_name == "" || section_name == test_name)
      return test_name;
    return {test_name, "/", section_name};
  endfunction

  function automatic void fail(input string message);
    if (finishing)
      return;
    error_count++;
    $display("BENCH FAIL: %s: cycle %0d: %s", run_label(), cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[%s cycle %0d] %s", run_label(), cycle, message);
  endfunction

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test_name, error_count);
    $finish;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [31:0]  config_mem       [0:8];
  logic [511:0] header_mem       [0:MAX_HEADER-1];
  logic [79:0]  wgen_mem         [0:MAX_PASSES-1];
  logic [47:0]  agen_mem         [0:MAX_VECTORS-1];
  logic [31:0]  tables_mem       [0:511];
  logic [63:0]  expect_q_mem     [0:MAX_Q_WORDS-1];
  logic [103:0] expect_kv_mem    [0:MAX_KV_WORDS-1];
  logic [15:0]  expect_pass_mem  [0:MAX_PASSES-1];
  logic [31:0]  expect_state_mem [0:127];
  logic [31:0]  reseed_mem       [0:128];

  string       case_root;
  string       case_name;
  int          case_lanes;
  int          case_passes;
  int          case_vectors;
  int          case_position;
  logic [31:0] case_kv_attr;
  int          case_q_words;
  int          case_kv_words;
  int          case_layers;
  int          header_beats;
  int          groups;
  bit          has_reseed;
  int          reseed_layer;
  bit          case_advances;

  // per pass
  logic [8:0]  pass_flags      [MAX_PASSES];
  logic [1:0]  pass_kind       [MAX_PASSES][4];
  int          pass_layer      [MAX_PASSES];
  int          pass_q_base     [MAX_PASSES];
  int          pass_kv_base    [MAX_PASSES];
  int          pass_q_addr     [MAX_PASSES];
  int          pass_kv_addr    [MAX_PASSES];
  int          pass_position   [MAX_PASSES];

  // per layer
  int          layer_first_pass [MAX_LAYERS];
  int          layer_last_pass  [MAX_LAYERS];
  int          layer_q_base     [MAX_LAYERS];
  int          layer_kv_base    [MAX_LAYERS];
  int          layer_q_words    [MAX_LAYERS];
  int          layer_kv_words   [MAX_LAYERS];
  logic [31:0] layer_attr       [MAX_LAYERS];

  // per output word
  int          q_word_layer    [MAX_Q_WORDS];
  int          q_word_in_layer [MAX_Q_WORDS];
  int          kv_word_layer   [MAX_KV_WORDS];
  int          kv_word_pass    [MAX_KV_WORDS];

  // page table entries that the case uses
  int          pages_used [$];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void add_page(input int page);
    foreach (pages_used[i])
      if (pages_used[i] == page)
        return;
    pages_used.push_back(page);
  endfunction

  task automatic load_case(input string name);
    string       dir;
    string       files [9];
    logic [1535:0] header;
    int          layer;
    int          q_count;
    int          kv_count;
    int          q_addr;
    int          kv_addr;
    int          position;
    int          n_q;
    int          n_kv;

    case_name = name;
    dir = {case_root, "/", name, "/"};
    files = '{"config.hex", "header.hex", "wgen.hex", "agen.hex", "tables.hex",
              "expect_q.hex", "expect_kv.hex", "expect_pass.hex", "expect_state.hex"};
    foreach (files[i]) begin
      if (!file_exists({dir, files[i]})) begin
        fail($sformatf("case file %s%s is missing", dir, files[i]));
        finish_run();
      end
    end

    // files
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "header.hex"}, header_mem);
    $readmemh({dir, "wgen.hex"}, wgen_mem);
    $readmemh({dir, "agen.hex"}, agen_mem);
    $readmemh({dir, "tables.hex"}, tables_mem);
    $readmemh({dir, "expect_q.hex"}, expect_q_mem);
    $readmemh({dir, "expect_kv.hex"}, expect_kv_mem);
    $readmemh({dir, "expect_pass.hex"}, expect_pass_mem);
    $readmemh({dir, "expect_state.hex"}, expect_state_mem);
    has_reseed = file_exists({dir, "reseed.hex"});
    if (has_reseed)
      $readmemh({dir, "reseed.hex"}, reseed_mem);

    // scalars
    foreach (config_mem[i]) begin
      if ($isunknown(config_mem[i])) begin
        fail($sformatf("%sconfig.hex has fewer than 9 values", dir));
        finish_run();
      end
    end
    case_lanes    = int'(config_mem[0]);
    case_passes   = int'(config_mem[1]);
    case_vectors  = int'(config_mem[2]);
    case_position = int'(config_mem[3]);
    case_kv_attr  = config_mem[4];
    case_q_words  = int'(config_mem[5]);
    case_kv_words = int'(config_mem[6]);
    case_layers   = int'(config_mem[7]);
    header_beats  = (case_lanes == 32) ? 2 : 3;
    groups        = case_lanes / 16;
    if (case_passes > MAX_PASSES || case_vectors > MAX_VECTORS || case_layers > MAX_LAYERS ||
        case_q_words > MAX_Q_WORDS || case_kv_words > MAX_KV_WORDS) begin
      fail($sformatf("case %s exceeds the bench limits", name));
      finish_run();
    end

    // passes and layers
    layer    = 0;
    q_count  = 0;
    kv_count = 0;
    q_addr   = 0;
    kv_addr  = 0;
    position = case_position;
    reseed_layer = int'(config_mem[8]);
    if ((reseed_layer != 0) != has_reseed) begin
      fail($sformatf("case %s: config.hex names reseed layer %0d but reseed.hex is %s", name, reseed_layer,
                     has_reseed ? "present" : "missing"));
      finish_run();
    end
    if (!has_reseed)
      reseed_layer = -1;
    case_advances = 1'b0;
    pages_used.delete();
    add_page(0);
    for (int p = 0; p < case_passes; p++) begin
      header = '0;
      for (int h = 0; h < header_beats; h++)
        header[512*h +: 512] = header_mem[p*header_beats + h];
      pass_flags[p] = header[21*case_lanes + 16*groups +: 9];
      for (int g = 0; g < groups; g++)
        pass_kind[p][g] = header[21*case_lanes + 16*g +: 2];
      if ($isunknown(header) || $isunknown(wgen_mem[p]) || $isunknown(expect_pass_mem[p])) begin
        fail($sformatf("case %s: pass %0d missing from the case files", name, p));
        finish_run();
      end

      if (p == 0 || pass_flags[p-1][1]) begin
        if (p != 0)
          layer++;
        if (!pass_flags[p][0])
          fail($sformatf("case %s: pass %0d opens layer %0d without the first flag", name, p, layer));
        layer_first_pass[layer] = p;
        layer_q_base[layer]     = q_count;
        layer_kv_base[layer]    = kv_count;
        q_addr  = 0;
        kv_addr = 0;
        if (layer == reseed_layer)
          position = int'(reseed_mem[0]);
      end else if (pass_flags[p][0]) begin
        fail($sformatf("case %s: pass %0d has the first flag inside a layer", name, p));
      end

      pass_layer[p]    = layer;
      pass_q_base[p]   = q_count;
      pass_kv_base[p]  = kv_count;
      pass_q_addr[p]   = q_addr;
      pass_kv_addr[p]  = kv_addr;
      pass_position[p] = position;
      pass_position_actual[p] = position;
      add_page((position >> 4) & 255);
      n_q  = 0;
      n_kv = 0;
      for (int g = 0; g < groups; g++) begin
        if (pass_kind[p][g] == 2'd0)
          n_q += 2;
        else
          n_kv += 2;
      end
      for (int i = 0; i < n_q; i++) begin
        q_word_layer[q_count + i]    = layer;
        q_word_in_layer[q_count + i] = q_addr + i;
      end
      for (int i = 0; i < n_kv; i++) begin
        kv_word_layer[kv_count + i] = layer;
        kv_word_pass[kv_count + i]  = p;
      end
      if (expect_pass_mem[p] != {8'(n_q), 8'(n_kv)})
        fail($sformatf("case %s: pass %0d descriptors give %0d query and %0d KV words, expect_pass %h",
                       name, p, n_q, n_kv, expect_pass_mem[p]));
      q_count  += n_q;
      kv_count += n_kv;
      q_addr   += n_q;
      kv_addr  += n_kv;
      layer_last_pass[layer] = p;
      layer_q_words[layer]   = q_addr;
      layer_kv_words[layer]  = kv_addr;
      if (pass_flags[p][2]) begin
        position++;
        case_advances = 1'b1;
      end
    end
    if (layer + 1 != case_layers || q_count != case_q_words || kv_count != case_kv_words)
      fail($sformatf("case %s: headers give %0d layers, %0d query and %0d KV words; config.hex %0d, %0d, %0d",
                     name, layer + 1, q_count, kv_count, case_layers, case_q_words, case_kv_words));
    if (!pass_flags[case_passes-1][1])
      fail($sformatf("case %s: the last pass does not close its layer", name));
    for (int i = 0; i < case_q_words; i++)
      if ($isunknown(expect_q_mem[i]))
        fail($sformatf("case %s: expect_q.hex ends at word %0d", name, i));
    for (int i = 0; i < case_kv_words; i++)
      if ($isunknown(expect_kv_mem[i]))
        fail($sformatf("case %s: expect_kv.hex ends at write %0d", name, i));
    for (int l = 0; l < case_layers; l++)
      layer_attr[l] = case_kv_attr;
    note($sformatf("case %s: %0d lanes, %0d passes, %0d layers, %0d vectors, %0d query words, %0d KV writes%s",
                   name, case_lanes, case_passes, case_layers, case_vectors, case_q_words, case_kv_words,
                   has_reseed ? $sformatf(", reseed before layer %0d", reseed_layer) : ""));
    if (error_count != 0)
      finish_run();
  endtask

  // ==========================================================================
  // Cosine-sine state versions
  // ==========================================================================
  // A variable bound keeps the simulator from unrolling the table loops.
  int table_entries = 64;

  // Version 0 is the seeded table; each advance and each reseed adds one.
  logic signed [20:0] version_cos [MAX_VERSIONS][64];
  logic signed [20:0] version_sin [MAX_VERSIONS][64];
  int                 versions;
  int                 current_position;

  function automatic void seed_versions();
    versions = 0;
    push_table_version(1'b0);
  endfunction

  function automatic void push_table_version(input bit from_reseed);
    for (int i = 0; i < table_entries; i++) begin
      if (from_reseed) begin
        version_cos[versions][i] = reseed_mem[1 + i][20:0];
        version_sin[versions][i] = reseed_mem[65 + i][20:0];
      end else begin
        version_cos[versions][i] = tables_mem[i][20:0];
        version_sin[versions][i] = tables_mem[64 + i][20:0];
      end
    end
    versions++;
  endfunction

  function automatic void push_advanced_version();
    for (int i = 0; i < table_entries; i++) begin
      version_cos[versions][i] = advance_cos(version_cos[versions-1][i], version_sin[versions-1][i],
                                             tables_mem[128 + i][20:0], tables_mem[192 + i][20:0]);
      version_sin[versions][i] = advance_sin(version_cos[versions-1][i], version_sin[versions-1][i],
                                             tables_mem[128 + i][20:0], tables_mem[192 + i][20:0]);
    end
    versions++;
  endfunction

  // ==========================================================================
  // Stimulus and checking state
  // ==========================================================================
  logic [31:0] random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = xorshift32(random_state);
    if (limit == 0)
      return 0;
    return random_state % limit;
  endfunction

  // reset tracking
  bit     core_reset_sampled;
  bit     cfg_reset_pending;
  bit     cfg_reset_sampled;
  int     cfg_reset_edges;
  longint core_reset_last_edge;
  int     core_reset_edges;
  bit     aw_attr_at_reset;
  bit     outputs_known;

  // weight source
  bit           w_armed;
  int           w_pass;
  int           w_beat;
  int           w_release;
  bit           w_have_beat;
  logic [511:0] w_beat_data;
  bit           w_beat_last;
  logic [31:0]  w_column_state;
  int           w_gap;
  int           w_gap_per_mille;
  int           w_gap_min;
  int           w_gap_max;
  bit           w_bubbles;
  int           w_early_last_pass;
  int           w_early_beats;
  int           w_spurious_pass;
  int           w_spurious_beat;
  longint       w_spurious_edge;
  int           w_watch_pass;
  int           w_watch_beat;
  longint       w_watch_edge;
  bit           w_hold_in_reset;
  longint       w_first_edge;
  longint       w_accepted;
  longint       pass_boundary [MAX_PASSES];
  longint       last_boundary_edge;
  longint       last_advance_edge;
  int           advances_seen;
  bit           spacing_check;

  // activation source
  bit           a_armed;
  int           a_vector;
  int           a_beat;
  int           a_release;
  bit           a_vector_built;
  logic [127:0] a_vector_beats [ACT_BEATS];
  longint       a_accepted;

  // query sink
  int           q_ready_percent;
  int           q_index;
  bit           q_check;
  bit           q_waiting;
  logic [63:0]  q_waiting_data;
  logic         q_waiting_last;
  longint       q_last_edge;

  // AXI4 slave
  typedef struct {
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  cache;
    logic [2:0]  prot;
    longint      edge_taken;
  } aw_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } w_beat_t;

  typedef struct {
    longint     due_edge;
    logic [1:0] resp;
  } b_beat_t;

  aw_beat_t aw_queue [$];
  w_beat_t  w_queue  [$];
  b_beat_t  b_queue  [$];
  int       aw_ready_percent;
  int       w_ready_percent;
  int       b_delay_max;
  bit       b_hold;
  bit       kv_check;
  int       kv_index;
  longint   aw_count;
  longint   b_count;
  longint   b_last_edge;
  bit       b_presenting;
  int       error_write [2];
  logic [1:0] error_resp [2];
  bit       aw_waiting;
  aw_beat_t aw_waiting_beat;
  bit       w_waiting;
  w_beat_t  w_waiting_beat;
  int       max_outstanding;

  // drain write log
  typedef struct {
    longint      due_edge;
    bit          is_kv;
    int          parity;
    int          addr;
    logic [63:0] data;
    int          pass;
    int          group;
    bit          word_b;
  } drain_write_t;

  drain_write_t drain_expect [$];
  longint       skid_writes;
  bit           drain_check;
  string        staging_inst [2][2];
  longint       drain_matched;

  // first outputs after each pass boundary
  longint       q_visible_edge  [MAX_PASSES];
  longint       aw_visible_edge [MAX_PASSES];
  longint       w_visible_edge  [MAX_PASSES];
  bit           qry_valid_before;
  bit           awvalid_before;
  bit           wvalid_before;
  longint       w_count;

  // interrupt and AXI4-Lite
  bit           irq_must_be_low;
  bit           irq_before;
  longint       irq_rise_edge;

  // checks cut short by a framing fault, and third address keys
  int           check_pass_limit;
  int           q_check_limit;
  int           kv_check_limit;
  int           layer_origin;
  int           pass_position_actual  [MAX_PASSES];
  int           kv_key_rank           [MAX_KV_WORDS];
  bit           kv_late               [MAX_KV_WORDS];
  int           layer_key_error_pass  [MAX_LAYERS];
  bit           layer_first_key_spoiled [MAX_LAYERS];
  logic [63:0]  kv_memory [longint];
  bit           reset_with_access;

  // ==========================================================================
  // SRAM instance classes
  // ==========================================================================
  function automatic bit has_text(input string text, input string part);
    if (part.len() > text.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // 1 query half, 2 KV staging half, 0 any other macro. Only unit instance
  // names are matched, because a flattened netlist may join the rest.
  function automatic int staging_class(input string inst);
    if (has_text(inst, "u_query_out"))
      return 1;
    if (has_text(inst, "u_kv_writer") && !has_text(inst, "u_page"))
      return 2;
    return 0;
  endfunction

  // ==========================================================================
  // Per-cycle bench step
  // ==========================================================================
  // Every interface is driven and sampled half a cycle before the clock edge.
  // The step runs 1 ps after the falling edge, after the control thread has
  // set resets and knobs for the coming edge, and decides each transfer of
  // that edge in advance from the valid and ready levels, which no longer
  // change before it.
  always @(negedge clk) begin
    #1ps;
    if (!finishing && cycle > 0)
      bench_step();
  end

  function automatic void bench_step();
    longint edge_next;
    bit     reset_next;
    bit     reset_now;

    edge_next  = cycle + 1;
    reset_next = !rst_n;
    reset_now  = core_reset_sampled;

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: not finished by cycle %0d (passes sent %0d/%0d, query words %0d/%0d, KV responses %0d/%0d)",
                     watchdog_cycles, w_pass, case_passes, q_index, case_q_words, b_count, case_kv_words));
      finish_run();
      return;
    end

    if (reset_now) begin
      core_reset_last_edge = cycle;
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    check_reset_outputs(reset_now);
    check_reset_aw_attr(reset_now);
    check_sram_log();
    weight_step(reset_next, reset_now, edge_next);
    activation_step(reset_next, reset_now, edge_next);
    query_step(reset_next, reset_now, edge_next);
    axi_step(reset_next, reset_now, edge_next);
    axil_monitor();

    core_reset_sampled = reset_next;
  endfunction

  // --------------------------------------------------------------------------
  // Reset behaviour of handshake outputs
  // --------------------------------------------------------------------------
  function automatic void check_reset_outputs(input bit reset_now);
    if (reset_now) begin
      if (wgt_ready !== 1'b0)
        fail("wgt_ready is not low after an edge that sampled rst_n low");
      if (act_ready !== 1'b0)
        fail("act_ready is not low after an edge that sampled rst_n low");
      if (qry_valid !== 1'b0)
        fail("qry_valid is not low after an edge that sampled rst_n low");
      if (m_axi_awvalid !== 1'b0)
        fail("m_axi_awvalid is not low after an edge that sampled rst_n low");
      if (m_axi_wvalid !== 1'b0)
        fail("m_axi_wvalid is not low after an edge that sampled rst_n low");
      if (m_axi_bready !== 1'b0)
        fail("m_axi_bready is not low after an edge that sampled rst_n low");
    end

    if (outputs_known) begin
      if ($isunknown({wgt_ready, act_ready, qry_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
        fail($sformatf("unknown handshake output: wgt_ready %b act_ready %b qry_valid %b awvalid %b wvalid %b bready %b",
                       wgt_ready, act_ready, qry_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
        fail("unknown AXI4-Lite handshake output or irq");
    end
  endfunction

  // --------------------------------------------------------------------------
  // AW attributes from a core reset to the first KV write
  // --------------------------------------------------------------------------
  // The KV_ATTR reset value holds from the second edge of a core reset, so a
  // reset of one edge starts no check.
  function automatic void check_reset_aw_attr(input bit reset_now);
    if (core_reset_edges == 1)
      aw_attr_at_reset = 1'b0;
    else if (core_reset_edges >= 2)
      aw_attr_at_reset = 1'b1;
    else if (m_axi_awvalid === 1'b1)
      aw_attr_at_reset = 1'b0;

    if (aw_attr_at_reset && (m_axi_awcache !== 4'd3 || m_axi_awprot !== 3'd0))
      fail($sformatf("m_axi_awcache %0d m_axi_awprot %0d %s, expected 3 and 0 (KV_ATTR reset value)",
                     m_axi_awcache, m_axi_awprot,
                     reset_now ? "during the core reset" : "after the core reset and before the first KV write"));
  endfunction

  // --------------------------------------------------------------------------
  // Drain writes from the SRAM log
  // --------------------------------------------------------------------------
  function automatic void check_sram_log();
    qkv_sram_log_pkg::write_t entries [$];
    bit                       matched [$];
    bit                       in_reset_window;
    bit                       found;
    drain_write_t             expected;
    int                       cls;

    while (qkv_sram_log_pkg::writes.size() > 0) begin
      entries.push_back(qkv_sram_log_pkg::writes.pop_front());
      if (has_text(entries[entries.size()-1].inst, "u_weight_intake"))
        skid_writes++;
    end
    foreach (entries[i])
      matched.push_back(1'b0);

    in_reset_window = core_reset_sampled || (core_reset_last_edge >= 0 && cycle <= core_reset_last_edge + 2);

    // a core reset drops every pending drain write
    if (core_reset_sampled)
      drain_expect.delete();

    while (drain_expect.size() > 0 && drain_expect[0].due_edge <= cycle) begin
      expected = drain_expect.pop_front();
      found = 1'b0;
      foreach (entries[i]) begin
        if (found || matched[i])
          continue;
        cls = staging_class(entries[i].inst);
        if (cls != (expected.is_kv ? 2 : 1))
          continue;
        if (entries[i].addr != expected.addr)
          continue;
        if (staging_inst[expected.is_kv][expected.parity] == "") begin
          if (staging_inst[expected.is_kv][1 - expected.parity] == entries[i].inst)
            continue;
          staging_inst[expected.is_kv][expected.parity] = entries[i].inst;
        end
        if (staging_inst[expected.is_kv][expected.parity] != entries[i].inst)
          continue;
        matched[i] = 1'b1;
        found = 1'b1;
        if (expected.due_edge != cycle) begin
          fail($sformatf("pass %0d group %0d word %s: write due at edge %0d, checked at %0d",
                         expected.pass, expected.group, expected.word_b ? "B" : "A", expected.due_edge, cycle));
        end else if (entries[i].data[63:0] !== expected.data) begin
          fail($sformatf("pass %0d group %0d word %s (%s address %0d): SRAM write data %h, expected %h",
                         expected.pass, expected.group, expected.word_b ? "B" : "A",
                         expected.is_kv ? "KV staging" : "query", expected.addr,
                         entries[i].data[63:0], expected.data));
        end else begin
          drain_matched++;
        end
      end
      if (!found) begin
        fail($sformatf("pass %0d group %0d word %s: no write to %s half %0d address %0d at edge %0d (boundary %0d + %0d), expected data %h",
                       expected.pass, expected.group, expected.word_b ? "B" : "A",
                       expected.is_kv ? "KV staging" : "query", expected.parity, expected.addr, cycle,
                       pass_boundary[expected.pass], cycle - pass_boundary[expected.pass], expected.data));
        foreach (entries[i])
          fail($sformatf("  write at this edge: %s address %0d data %h", entries[i].inst, entries[i].addr,
                         entries[i].data[63:0]));
      end
    end

    foreach (entries[i]) begin
      if (matched[i] || !drain_check || in_reset_window || check_pass_limit < MAX_PASSES)
        continue;
      cls = staging_class(entries[i].inst);
      if (cls != 0)
        fail($sformatf("unexpected write to %s address %0d data %h", entries[i].inst, entries[i].addr,
                       entries[i].data[63:0]));
    end
  endfunction

  function automatic void expect_drain_writes(input int pass, input longint boundary);
    drain_write_t write;
    int           q_word;
    int           kv_word;
    q_word  = 0;
    kv_word = 0;
    for (int g = 0; g < groups; g++) begin
      for (int b = 0; b < 2; b++) begin
        write.due_edge = boundary + WORD_A_EDGE + GROUP_STRIDE * g + b;
        write.is_kv    = (pass_kind[pass][g] != 2'd0);
        write.parity   = (pass_layer[pass] - layer_origin) % 2;
        write.pass     = pass;
        write.group    = g;
        write.word_b   = b[0];
        if (write.is_kv) begin
          write.addr = pass_kv_addr[pass] + kv_word;
          write.data = expect_kv_mem[pass_kv_base[pass] + kv_word][63:0];
          kv_word++;
        end else begin
          write.addr = pass_q_addr[pass] + q_word;
          write.data = expect_q_mem[pass_q_base[pass] + q_word];
          q_word++;
        end
        drain_expect.push_back(write);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Weight source
  // --------------------------------------------------------------------------
  function automatic int pass_last_beat(input int pass);
    if (pass == w_early_last_pass)
      return header_beats + w_early_beats - 1;
    return header_beats + COLUMNS - 1;
  endfunction

  // Draws of one column come back in the beat; the generator state is passed
  // through arguments because the simulator may evaluate a call whose result is
  // unused.
  function automatic logic [511:0] weight_column(input int pass, input int column, input logic [31:0] state_in,
                                                 output logic [31:0] state_out);
    logic [511:0] beat;
    logic [31:0]  state;
    logic [7:0]   constant;
    logic [7:0]   mode;
    int           column_low;
    int           column_high;
    constant    = wgen_mem[pass][79:72];
    mode        = wgen_mem[pass][71:64];
    column_low  = int'(wgen_mem[pass][31:16]);
    column_high = int'(wgen_mem[pass][15:0]);
    state       = state_in;
    for (int word = 0; word < 16; word++) begin
      state = xorshift32(state);
      beat[32*word +: 32] = state;
    end
    state_out = state;
    if (column < column_low || column > column_high)
      beat = '0;
    else if (mode == 8'd1)
      beat = {64{constant}};
    return beat;
  endfunction

  function automatic int weight_gap(input int pass, input int beat);
    int gap;
    gap = 0;
    if (w_bubbles) begin
      if (beat == header_beats || beat == header_beats + 1 || beat == header_beats + COLUMNS - 1 ||
          (beat == 0 && pass > 0))
        gap = 1;
    end
    if (w_gap_per_mille > 0 && int'(random_below(1000)) < w_gap_per_mille)
      gap += w_gap_min + int'(random_below(w_gap_max - w_gap_min + 1));
    return gap;
  endfunction

  function automatic void weight_step(input bit reset_next, input bit reset_now, input longint edge_next);
    if (reset_next || reset_now) begin
      // sources stay valid through a core reset; every transfer is dropped
      w_armed     = 1'b0;
      w_have_beat = 1'b0;
      wgt_valid   = w_hold_in_reset;
      return;
    end

    if (!w_armed) begin
      wgt_valid = 1'b0;
      wgt_last  = 1'b0;
      return;
    end

    if (!w_have_beat) begin
      if (w_pass >= case_passes || w_pass >= w_release || w_gap > 0) begin
        if (w_gap > 0)
          w_gap--;
        wgt_valid = 1'b0;
        wgt_last  = 1'b0;
        return;
      end
      if (w_beat == 0)
        w_column_state = wgen_mem[w_pass][63:32];
      if (w_beat < header_beats) begin
        w_beat_data = header_mem[w_pass*header_beats + w_beat];
      end else begin
        logic [31:0] next_state;
        w_beat_data    = weight_column(w_pass, w_beat - header_beats, w_column_state, next_state);
        w_column_state = next_state;
      end
      w_beat_last = (w_beat == pass_last_beat(w_pass));
      w_have_beat = 1'b1;
    end

    wgt_valid = 1'b1;
    wgt_data  = w_beat_data;
    wgt_last  = w_beat_last || (w_pass == w_spurious_pass && w_beat == w_spurious_beat);

    if (wgt_ready !== 1'b1)
      return;

    // accepted at edge_next
    if (w_first_edge < 0)
      w_first_edge = edge_next;
    if (w_pass == w_spurious_pass && w_beat == w_spurious_beat)
      w_spurious_edge = edge_next;
    if (w_pass == w_watch_pass && w_beat == w_watch_beat)
      w_watch_edge = edge_next;
    w_accepted++;
    w_have_beat = 1'b0;
    if (w_beat_last) begin
      weight_boundary(w_pass, edge_next);
      w_pass++;
      w_beat = 0;
    end else begin
      w_beat++;
    end
    w_gap = weight_gap(w_pass, w_beat);
  endfunction

  function automatic void weight_boundary(input int pass, input longint boundary);
    int expected_spacing;
    pass_boundary[pass] = boundary;
    last_boundary_edge  = boundary;
    expected_spacing    = header_beats + COLUMNS;
    if (spacing_check && pass > 0 && !pass_flags[pass][0] && boundary - pass_boundary[pass-1] != expected_spacing)
      fail($sformatf("pass %0d boundary at edge %0d is %0d cycles after pass %0d, expected %0d (a stall inside a layer)",
                     pass, boundary, boundary - pass_boundary[pass-1], pass - 1, expected_spacing));
    if (drain_check && pass != w_early_last_pass && pass < check_pass_limit)
      expect_drain_writes(pass, boundary);
    if (pass_flags[pass][2]) begin
      current_position  = current_position + 1;
      last_advance_edge = boundary;
      advances_seen++;
      if (versions < MAX_VERSIONS)
        push_advanced_version();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Activation source
  // --------------------------------------------------------------------------
  function automatic void build_vector(input int vector);
    logic [31:0] state;
    logic [7:0]  constant;
    logic [7:0]  mode;
    constant = agen_mem[vector][47:40];
    mode     = agen_mem[vector][39:32];
    state    = agen_mem[vector][31:0];
    for (int beat = 0; beat < ACT_BEATS; beat++) begin
      for (int draw = 0; draw < 4; draw++) begin
        state = xorshift32(state);
        a_vector_beats[beat][32*draw +: 32] = state;
      end
      if (mode == 8'd1)
        a_vector_beats[beat] = {16{constant}};
    end
  endfunction

  function automatic void activation_step(input bit reset_next, input bit reset_now, input longint edge_next);
    if (reset_next || reset_now) begin
      a_armed        = 1'b0;
      a_vector_built = 1'b0;
      act_valid      = w_hold_in_reset;
      return;
    end

    if (!a_armed || a_vector >= case_vectors || a_vector >= a_release) begin
      act_valid = 1'b0;
      act_last  = 1'b0;
      return;
    end

    if (!a_vector_built) begin
      build_vector(a_vector);
      a_vector_built = 1'b1;
    end
    act_valid = 1'b1;
    act_data  = a_vector_beats[a_beat];
    act_last  = (a_beat == ACT_BEATS - 1);

    if (act_ready !== 1'b1)
      return;

    a_accepted++;
    if (a_beat == ACT_BEATS - 1) begin
      a_beat = 0;
      a_vector++;
      a_vector_built = 1'b0;
    end else begin
      a_beat++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Query sink
  // --------------------------------------------------------------------------
  function automatic void query_step(input bit reset_next, input bit reset_now, input longint edge_next);
    bit expected_last;

    if (reset_next || reset_now) begin
      qry_ready = 1'b1;
      q_waiting = 1'b0;
      qry_valid_before = 1'b0;
      return;
    end

    if (q_waiting && (qry_valid !== 1'b1 || qry_data !== q_waiting_data || qry_last !== q_waiting_last))
      fail($sformatf("query word %0d changed or was withdrawn before it was accepted (valid %b data %h, held %h)",
                     q_index, qry_valid, qry_data, q_waiting_data));

    // first query word of a pass on the port
    if (qry_valid === 1'b1 && !qry_valid_before && !q_waiting)
      note_query_visible();
    qry_valid_before = (qry_valid === 1'b1);

    qry_ready = (int'(random_below(100)) < q_ready_percent);

    if (qry_valid !== 1'b1 || !qry_ready) begin
      q_waiting      = (qry_valid === 1'b1);
      q_waiting_data = qry_data;
      q_waiting_last = qry_last;
      return;
    end
    q_waiting = 1'b0;

    if (q_check && q_index < q_check_limit) begin
      if (q_index >= case_q_words) begin
        fail($sformatf("extra query word %h after all %0d expected words", qry_data, case_q_words));
      end else begin
        expected_last = (q_word_in_layer[q_index] == 255);
        if (qry_data !== expect_q_mem[q_index])
          fail($sformatf("query word %0d (layer %0d word %0d): got %h, expected %h", q_index,
                         q_word_layer[q_index], q_word_in_layer[q_index], qry_data, expect_q_mem[q_index]));
        if (qry_last !== expected_last)
          fail($sformatf("query word %0d (layer %0d word %0d): qry_last %b, expected %b", q_index,
                         q_word_layer[q_index], q_word_in_layer[q_index], qry_last, expected_last));
      end
    end
    q_index++;
    q_last_edge = edge_next;
    // the next word follows at once when qry_valid stays high
    qry_valid_before = 1'b0;
  endfunction

  function automatic void note_query_visible();
    for (int p = 0; p < case_passes; p++) begin
      if (pass_q_base[p] == q_index && expect_pass_mem[p][15:8] != 0 && q_visible_edge[p] < 0 &&
          pass_boundary[p] >= 0) begin
        q_visible_edge[p] = cycle;
        break;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI4 write slave
  // --------------------------------------------------------------------------
  function automatic void axi_step(input bit reset_next, input bit reset_now, input longint edge_next);
    aw_beat_t aw;
    w_beat_t  w;
    b_beat_t  b;

    if (reset_next || reset_now) begin
      // the system resets its side of m_axi with the core
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      b_presenting  = 1'b0;
      m_axi_bvalid  = 1'b0;
      m_axi_awready = 1'b1;
      m_axi_wready  = 1'b1;
      aw_waiting    = 1'b0;
      w_waiting     = 1'b0;
      awvalid_before = 1'b0;
      wvalid_before = 1'b0;
      aw_count      = b_count;
      w_count       = b_count;
      return;
    end

    // held payloads
    if (aw_waiting && (m_axi_awvalid !== 1'b1 || m_axi_awaddr !== aw_waiting_beat.addr ||
                       m_axi_awlen !== aw_waiting_beat.len || m_axi_awcache !== aw_waiting_beat.cache ||
                       m_axi_awprot !== aw_waiting_beat.prot))
      fail("write address changed or was withdrawn before m_axi_awready");
    if (w_waiting && (m_axi_wvalid !== 1'b1 || m_axi_wdata !== w_waiting_beat.data ||
                      m_axi_wstrb !== w_waiting_beat.strb))
      fail("write data changed or was withdrawn before m_axi_wready");

    if (m_axi_awvalid === 1'b1 && !awvalid_before && !aw_waiting)
      note_aw_visible();
    awvalid_before = (m_axi_awvalid === 1'b1);
    if (m_axi_wvalid === 1'b1 && !wvalid_before && !w_waiting)
      note_w_visible();
    wvalid_before = (m_axi_wvalid === 1'b1);

    // slave drives for the coming edge
    m_axi_awready = (int'(random_below(100)) < aw_ready_percent);
    m_axi_wready  = (int'(random_below(100)) < w_ready_percent);
    if (!b_presenting && !b_hold && b_queue.size() > 0 && b_queue[0].due_edge <= edge_next) begin
      b_presenting = 1'b1;
      m_axi_bresp  = b_queue[0].resp;
    end
    m_axi_bvalid = b_presenting;

    aw.addr  = m_axi_awaddr;
    aw.len   = m_axi_awlen;
    aw.size  = m_axi_awsize;
    aw.burst = m_axi_awburst;
    aw.cache = m_axi_awcache;
    aw.prot  = m_axi_awprot;
    aw.edge_taken = edge_next;
    w.data   = m_axi_wdata;
    w.strb   = m_axi_wstrb;
    w.last   = m_axi_wlast;

    aw_waiting = (m_axi_awvalid === 1'b1) && !m_axi_awready;
    aw_waiting_beat = aw;
    w_waiting  = (m_axi_wvalid === 1'b1) && !m_axi_wready;
    w_waiting_beat = w;

    if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
      aw_queue.push_back(aw);
      aw_count++;
      awvalid_before = 1'b0;
      if (aw_count - b_count > max_outstanding)
        max_outstanding = int'(aw_count - b_count);
      if (aw_count - b_count > 16)
        fail($sformatf("%0d KV writes outstanding, more than 16", aw_count - b_count));
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
      w_queue.push_back(w);
      w_count++;
      wvalid_before = 1'b0;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      b_queue.pop_front();
      b_presenting = 1'b0;
      b_count++;
      b_last_edge = edge_next;
    end

    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      aw = aw_queue.pop_front();
      w  = w_queue.pop_front();
      check_kv_write(aw, w);
      b.due_edge = edge_next + 1 + random_below(b_delay_max + 1);
      b.resp     = RESP_OKAY;
      for (int e = 0; e < 2; e++)
        if (kv_index - 1 == error_write[e])
          b.resp = error_resp[e];
      b_queue.push_back(b);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Address keys and the KV memory image
  // --------------------------------------------------------------------------
  function automatic logic [39:0] position_base(input int position);
    return {tables_mem[256 + ((position >> 4) & 255)][27:0], 12'd0} + 40'((position & 15) << 10);
  endfunction

  // The case's address with the position that the pass really carries
  function automatic logic [39:0] kv_expected_addr(input int index);
    int pass;
    pass = kv_word_pass[index];
    if (pass_position_actual[pass] == pass_position[pass])
      return expect_kv_mem[index][103:64];
    return expect_kv_mem[index][103:64] - position_base(pass_position[pass]) +
           position_base(pass_position_actual[pass]);
  endfunction

  // Rank of each KV word's key in its layer, 3 from the third key on. A key
  // is compared with the layer's last key only (Interface, section 8.3).
  function automatic void compute_keys();
    int count;
    int last_position;
    int last_field;
    for (int l = 0; l < case_layers; l++) begin
      layer_key_error_pass[l]    = -1;
      layer_first_key_spoiled[l] = 1'b0;
      count = 0;
      for (int p = layer_first_pass[l]; p <= layer_last_pass[l]; p++) begin
        if (expect_pass_mem[p][7:0] == 0)
          continue;
        if (count == 0 || pass_position_actual[p] != last_position || int'(pass_flags[p][8:3]) != last_field) begin
          count++;
          if (count == 3 && layer_key_error_pass[l] < 0)
            layer_key_error_pass[l] = p;
        end
        last_position = pass_position_actual[p];
        last_field    = int'(pass_flags[p][8:3]);
        for (int i = 0; i < int'(expect_pass_mem[p][7:0]); i++) begin
          kv_key_rank[pass_kv_base[p] + i] = (layer_key_error_pass[l] >= 0) ? 3 : count;
          kv_late[pass_kv_base[p] + i]     = 1'b0;
        end
      end
    end
  endfunction

  // A second-key write not yet accepted on AW at the boundary of the pass
  // that brings the third key is as free as the third key's own writes, and
  // it may overwrite an entry of the first key.
  function automatic bit kv_address_free(input int index, input longint edge_taken);
    int layer;
    int third;
    layer = kv_word_layer[index];
    third = layer_key_error_pass[layer];
    if (kv_key_rank[index] >= 3)
      return 1'b1;
    if (kv_key_rank[index] == 2 && third >= 0 && pass_boundary[third] >= 0 && edge_taken > pass_boundary[third]) begin
      kv_late[index] = 1'b1;
      layer_first_key_spoiled[layer] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void store_kv_memory(input aw_beat_t aw, input w_beat_t w);
    longint key;
    for (int lane = 0; lane < 4; lane++) begin
      key = longint'({aw.addr[39:5], 2'(lane), 3'b000});
      if (w.strb[8*lane +: 8] == 8'hFF)
        kv_memory[key] = w.data[64*lane +: 64];
      else if (w.strb[8*lane +: 8] != 8'h00)
        kv_memory[key] = 'x;
    end
  endfunction

  // Every entry that the case writes, as the memory holds it at the end
  function automatic void check_kv_image(input string what);
    logic [63:0] image [longint];
    bit          image_free [longint];
    longint      key;
    int          entries;
    for (int i = 0; i < case_kv_words; i++) begin
      key = longint'(kv_expected_addr(i));
      if (kv_key_rank[i] >= 3 || kv_late[i] || (kv_key_rank[i] == 1 && layer_first_key_spoiled[kv_word_layer[i]]))
        image_free[key] = 1'b1;
      else
        image[key] = expect_kv_mem[i][63:0];
    end
    entries = 0;
    foreach (image[k]) begin
      if (image_free.exists(k))
        continue;
      entries++;
      if (!kv_memory.exists(k))
        fail($sformatf("%s: KV entry %h never written", what, k));
      else if (kv_memory[k] !== image[k])
        fail($sformatf("%s: KV entry %h holds %h, expected %h", what, k, kv_memory[k], image[k]));
    end
    note($sformatf("%s: %0d KV entries checked in memory, %0d left free by a third key", what, entries,
                   image_free.size()));
  endfunction

  function automatic void check_kv_write(input aw_beat_t aw, input w_beat_t w);
    logic [39:0] expected_addr;
    logic [63:0] expected_data;
    logic [31:0] expected_strb;
    logic [31:0] attr;
    int          lane;
    int          index;

    index = kv_index;
    kv_index++;
    store_kv_memory(aw, w);
    if (!kv_check || index >= kv_check_limit)
      return;
    if (index >= case_kv_words) begin
      fail($sformatf("extra KV write to %h after all %0d expected writes", aw.addr, case_kv_words));
      return;
    end
    expected_addr = kv_expected_addr(index);
    expected_data = expect_kv_mem[index][63:0];
    lane          = int'(expected_addr[4:3]);
    expected_strb = 32'hFF << (8 * lane);
    attr          = layer_attr[kv_word_layer[index]];

    // Writes of a third key, and late ones of the second, have free
    // addresses and attributes. Their data still lands in the lane that the
    // address selects.
    if (kv_address_free(index, aw.edge_taken)) begin
      lane = int'(aw.addr[4:3]);
      if (w.data[64*lane +: 64] !== expected_data)
        fail($sformatf("KV write %0d (layer %0d, third key): data %h in lane %0d, expected %h", index,
                       kv_word_layer[index], w.data[64*lane +: 64], lane, expected_data));
      if (w.strb !== 32'hFF << (8 * lane))
        fail($sformatf("KV write %0d: wstrb %h for address %h", index, w.strb, aw.addr));
      if (aw.len !== 8'd0 || aw.size !== 3'd5 || aw.burst !== 2'd1 || w.last !== 1'b1)
        fail($sformatf("KV write %0d: awlen %0d awsize %0d awburst %0d wlast %b, expected 0, 5, 1, 1", index,
                       aw.len, aw.size, aw.burst, w.last));
      return;
    end

    if (aw.addr !== expected_addr)
      fail($sformatf("KV write %0d (layer %0d): awaddr %h, expected %h", index, kv_word_layer[index], aw.addr,
                     expected_addr));
    if (w.data[64*lane +: 64] !== expected_data)
      fail($sformatf("KV write %0d (layer %0d, address %h): data %h in lane %0d, expected %h", index,
                     kv_word_layer[index], expected_addr, w.data[64*lane +: 64], lane, expected_data));
    if (w.strb !== expected_strb)
      fail($sformatf("KV write %0d: wstrb %h, expected %h", index, w.strb, expected_strb));
    if (aw.len !== 8'd0 || aw.size !== 3'd5 || aw.burst !== 2'd1 || w.last !== 1'b1)
      fail($sformatf("KV write %0d: awlen %0d awsize %0d awburst %0d wlast %b, expected 0, 5, 1, 1", index,
                     aw.len, aw.size, aw.burst, w.last));
    if (aw.cache !== attr[3:0] || aw.prot !== attr[6:4])
      fail($sformatf("KV write %0d (layer %0d): awcache %h awprot %h, expected %h and %h from KV_ATTR", index,
                     kv_word_layer[index], aw.cache, aw.prot, attr[3:0], attr[6:4]));
  endfunction

  function automatic void note_w_visible();
    for (int p = 0; p < case_passes; p++) begin
      if (pass_kv_base[p] == w_count && expect_pass_mem[p][7:0] != 0 && w_visible_edge[p] < 0 &&
          pass_boundary[p] >= 0) begin
        w_visible_edge[p] = cycle;
        break;
      end
    end
  endfunction

  function automatic void note_aw_visible();
    for (int p = 0; p < case_passes; p++) begin
      if (pass_kv_base[p] == aw_count && expect_pass_mem[p][7:0] != 0 && aw_visible_edge[p] < 0 &&
          pass_boundary[p] >= 0) begin
        aw_visible_edge[p] = cycle;
        break;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite side checks
  // --------------------------------------------------------------------------
  function automatic void axil_monitor();
    // a cfg_clk edge follows when cfg_clk is low at the falling edge of clk
    if (cfg_clk === 1'b1) begin
      cfg_reset_sampled = cfg_reset_pending;
      if (cfg_reset_sampled)
        cfg_reset_edges++;
      else
        cfg_reset_edges = 0;
    end else begin
      cfg_reset_pending = !cfg_rst_n;
    end

    if (cfg_reset_sampled) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite handshake output high during the configuration reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (cfg_reset_edges >= 2 && irq !== 1'b0)
        fail("irq high during the configuration reset");
    end
    if (irq_must_be_low && irq !== 1'b0)
      fail("spurious irq");
    if (irq === 1'b1 && !irq_before)
      irq_rise_edge = cycle;
    irq_before = (irq === 1'b1);
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  localparam int AXIL_TIMEOUT = 2000;

  // Returns at a falling edge of clk that precedes a rising edge of cfg_clk.
  task automatic cfg_edge();
    do
      @(negedge clk);
    while (cfg_clk !== 1'b0);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count)
      cfg_edge();
  endtask

  // The access itself runs in one engine process; callers post a request and
  // wait, which keeps the control thread small after task inlining.
  bit          axil_request;
  bit          axil_request_write;
  logic [11:0] axil_request_addr;
  logic [31:0] axil_request_data;
  bit          axil_done;
  logic [31:0] axil_result_data;
  logic [1:0]  axil_result_resp;
  bit          axil_check;
  int          axil_present_cycles;
  logic [31:0] axil_expected_data;
  logic [1:0]  axil_expected_resp;
  string       axil_what;

  initial begin
    bit addr_done;
    bit data_done;
    bit addr_fire;
    bit data_fire;
    bit response;
    int guard;

    axil_request        = 1'b0;
    axil_done           = 1'b0;
    axil_present_cycles = 0;
    forever begin
      @(negedge clk);
      if (!axil_request)
        continue;
      cfg_edge();

      // A request shown only while the slave is in reset: the valids are
      // withdrawn before the reset ends, and nothing may answer it.
      if (axil_present_cycles > 0) begin
        if (axil_request_write) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr  = axil_request_addr;
          s_axil_wvalid  = 1'b1;
          s_axil_wdata   = axil_request_data;
          s_axil_wstrb   = 4'hF;
          s_axil_bready  = 1'b1;
        end else begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr  = axil_request_addr;
          s_axil_rready  = 1'b1;
        end
        repeat (axil_present_cycles) begin
          cfg_edge();
          if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
            fail($sformatf("AXI4-Lite %s of %h shown during the configuration reset was answered",
                           axil_request_write ? "write" : "read", axil_request_addr));
        end
        s_axil_awvalid      = 1'b0;
        s_axil_wvalid       = 1'b0;
        s_axil_arvalid      = 1'b0;
        axil_present_cycles = 0;
        axil_request        = 1'b0;
        axil_done           = 1'b1;
        continue;
      end

      if (axil_request_write) begin
        if (reset_with_access) begin
          rst_n = 1'b0;
          reset_with_access = 1'b0;
        end
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = axil_request_addr;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = axil_request_data;
        s_axil_wstrb   = 4'hF;
        s_axil_bready  = 1'b1;
      end else begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = axil_request_addr;
        s_axil_rready  = 1'b1;
      end
      addr_done        = 1'b0;
      data_done        = !axil_request_write;
      axil_result_data = 'x;
      axil_result_resp = 2'bxx;
      guard            = 0;
      forever begin
        if (axil_request_write) begin
          addr_fire = s_axil_awvalid && (s_axil_awready === 1'b1);
          data_fire = s_axil_wvalid && (s_axil_wready === 1'b1);
          response  = (s_axil_bvalid === 1'b1);
          axil_result_resp = s_axil_bresp;
        end else begin
          addr_fire = s_axil_arvalid && (s_axil_arready === 1'b1);
          data_fire = 1'b0;
          response  = (s_axil_rvalid === 1'b1);
          axil_result_data = s_axil_rdata;
          axil_result_resp = s_axil_rresp;
        end
        if (response && !(addr_done && data_done))
          fail($sformatf("AXI4-Lite %s of %h answered before its request was accepted",
                         axil_request_write ? "write" : "read", axil_request_addr));
        // a ready rises only at the first edge that samples its valid
        if (guard == 0 && (addr_fire || data_fire))
          fail($sformatf("AXI4-Lite %s of %h: ready high before the edge that first samples the valid",
                         axil_request_write ? "write" : "read", axil_request_addr));
        cfg_edge();
        if (addr_fire) begin
          s_axil_awvalid = 1'b0;
          s_axil_arvalid = 1'b0;
          addr_done = 1'b1;
        end
        if (data_fire) begin
          s_axil_wvalid = 1'b0;
          data_done = 1'b1;
        end
        if (response)
          break;
        guard++;
        if (guard > AXIL_TIMEOUT) begin
          fail($sformatf("AXI4-Lite %s of %h got no response in %0d cfg_clk cycles",
                         axil_request_write ? "write" : "read", axil_request_addr, AXIL_TIMEOUT));
          s_axil_awvalid = 1'b0;
          s_axil_wvalid  = 1'b0;
          s_axil_arvalid = 1'b0;
          axil_result_resp = 2'bxx;
          break;
        end
      end
      if (axil_check) begin
        if (axil_result_resp !== axil_expected_resp)
          fail($sformatf("%s: %s of %h answered %b, expected %b", axil_what, axil_request_write ? "write" : "read",
                         axil_request_addr, axil_result_resp, axil_expected_resp));
        else if (!axil_request_write && axil_expected_resp == RESP_OKAY && axil_result_data !== axil_expected_data)
          fail($sformatf("%s: read of %h returned %h, expected %h", axil_what, axil_request_addr,
                         axil_result_data, axil_expected_data));
      end
      axil_request = 1'b0;
      axil_done    = 1'b1;
    end
  end

  task automatic axil_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    axil_check         = 1'b0;
    axil_request_write = write;
    axil_request_addr  = addr;
    axil_request_data  = data;
    axil_done          = 1'b0;
    axil_request       = 1'b1;
    do
      @(negedge clk);
    while (!axil_done);
  endtask

  task automatic axil_present(input bit write, input logic [11:0] addr, input int cycles);
    axil_check          = 1'b0;
    axil_request_write  = write;
    axil_request_addr   = addr;
    axil_request_data   = 32'h0000_0001;
    axil_present_cycles = cycles;
    axil_done           = 1'b0;
    axil_request        = 1'b1;
    do
      @(negedge clk);
    while (!axil_done);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    axil_access(1'b1, addr, data);
    resp = axil_result_resp;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axil_access(1'b0, addr, 32'h0);
    data = axil_result_data;
    resp = axil_result_resp;
  endtask

  task automatic axil_expect(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [1:0] expected_resp, input string what);
    axil_post(write, addr, data, expected_resp, what);
    do
      @(negedge clk);
    while (!axil_done);
  endtask

  // Posts a checked access without waiting for it
  function automatic void axil_post(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                    input logic [1:0] expected_resp, input string what);
    axil_check         = 1'b1;
    axil_expected_data = data;
    axil_expected_resp = expected_resp;
    axil_what          = what;
    axil_request_write = write;
    axil_request_addr  = addr;
    axil_request_data  = data;
    axil_done          = 1'b0;
    axil_request       = 1'b1;
  endfunction

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected_resp,
                              input string what);
    axil_expect(1'b1, addr, data, expected_resp, what);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp,
                             input string what);
    axil_expect(1'b0, addr, expected, expected_resp, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    axil_read(REG_STATUS, status, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("STATUS read answered %b", resp));
  endtask

  function automatic logic [31:0] table_word(input logic [11:0] base, input int index);
    case (base)
      TAB_STATE_COS: return {11'b0, tables_mem[index][20:0]};
      TAB_STATE_SIN: return {11'b0, tables_mem[64 + index][20:0]};
      TAB_STEP_COS:  return {11'b0, tables_mem[128 + index][20:0]};
      TAB_STEP_SIN:  return {11'b0, tables_mem[192 + index][20:0]};
      default:       return {4'b0, tables_mem[256 + index][27:0]};
    endcase
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic power_on_reset();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    cfg_edge();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    outputs_known = 1'b1;
  endtask

  // The reset is released so that its first high sample falls on a cfg_clk
  // edge; an access started right after starts in the first cfg_clk cycle.
  task automatic core_reset_release();
    cfg_edge();
    rst_n = 1'b1;
  endtask

  task automatic write_state_tables(input bit from_reseed);
    for (int i = 0; i < table_entries; i++) begin
      write_expect(TAB_STATE_COS + 12'(4*i), from_reseed ? {11'b0, reseed_mem[1 + i][20:0]} : table_word(TAB_STATE_COS, i),
                   RESP_OKAY, "STATE_COS");
      write_expect(TAB_STATE_SIN + 12'(4*i), from_reseed ? {11'b0, reseed_mem[65 + i][20:0]} : table_word(TAB_STATE_SIN, i),
                   RESP_OKAY, "STATE_SIN");
    end
  endtask

  task automatic write_tables();
    write_state_tables(1'b0);
    if (case_advances) begin
      for (int i = 0; i < table_entries; i++) begin
        write_expect(TAB_STEP_COS + 12'(4*i), table_word(TAB_STEP_COS, i), RESP_OKAY, "STEP_COS");
        write_expect(TAB_STEP_SIN + 12'(4*i), table_word(TAB_STEP_SIN, i), RESP_OKAY, "STEP_SIN");
      end
    end
    foreach (pages_used[i])
      write_expect(TAB_PAGE + 12'(4*pages_used[i]), table_word(TAB_PAGE, pages_used[i]), RESP_OKAY, "PAGE");
  endtask

  task automatic check_reset_values();
    read_expect(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL after reset");
    read_expect(REG_STATUS, 32'h0, RESP_OKAY, "STATUS after reset");
    read_expect(REG_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE after reset");
    read_expect(REG_KV_ATTR, KV_ATTR_RESET, RESP_OKAY, "KV_ATTR after reset");
    read_expect(REG_POSITION, 32'h0, RESP_OKAY, "POSITION after reset");
  endtask

  // The layer shift comes from the case; cache and protection fields are free.
  task automatic set_kv_attr(input logic [31:0] kv_attr);
    write_expect(REG_KV_ATTR, kv_attr, RESP_OKAY, "KV_ATTR");
    read_expect(REG_KV_ATTR, kv_attr & 32'h001F_007F, RESP_OKAY, "KV_ATTR read back");
    for (int l = 0; l < case_layers; l++)
      layer_attr[l] = kv_attr;
  endtask

  task automatic start_run(input string name, input logic [31:0] irq_enable);
    logic [31:0] id;
    logic [1:0]  resp;

    load_case(name);
    power_on_reset();

    axil_read(REG_ID, id, resp);
    if (resp !== RESP_OKAY || id !== {20'b0, 4'(header_beats), 8'(case_lanes)})
      fail($sformatf("ID read %h (response %b), expected %h for a %0d-lane case", id, resp,
                     {20'b0, 4'(header_beats), 8'(case_lanes)}, case_lanes));
    $display("FIGURE lanes %0d", id[7:0]);
    check_reset_values();

    write_tables();
    write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed");
    read_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION after seeding");
    read_expect(REG_STATUS, 32'h4, RESP_OKAY, "STATUS after seeding");
    set_kv_attr(case_kv_attr);
    write_expect(REG_IRQ_ENABLE, irq_enable, RESP_OKAY, "IRQ_ENABLE");
    write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL.RUN");
    read_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL read back");
  endtask

  task automatic arm_case();
    @(negedge clk);
    arm_sources(0);
  endtask

  // Sources and checks restart at the first pass of a layer, which opens a
  // token. Call at a falling edge; the first beat is offered for the next edge.
  function automatic void arm_sources(input int layer);
    int first;
    first          = layer_first_pass[layer];
    layer_origin   = layer;
    w_pass         = first;
    w_beat         = 0;
    w_have_beat    = 1'b0;
    w_gap          = 0;
    w_first_edge   = -1;
    w_accepted     = 0;
    w_release      = case_passes;
    w_spurious_edge = -1;
    w_watch_edge   = -1;
    a_vector       = layer;
    a_beat         = 0;
    a_release      = case_vectors;
    a_vector_built = 1'b0;
    a_accepted     = 0;
    q_index        = layer_q_base[layer];
    q_waiting      = 1'b0;
    q_last_edge    = -1;
    kv_index       = layer_kv_base[layer];
    aw_count       = layer_kv_base[layer];
    w_count        = layer_kv_base[layer];
    b_count        = layer_kv_base[layer];
    b_last_edge    = -1;
    aw_queue.delete();
    w_queue.delete();
    drain_expect.delete();
    current_position  = pass_position[first];
    last_advance_edge = -1;
    last_boundary_edge = -1;
    advances_seen     = 0;
    seed_versions();
    for (int p = 0; p < first; p++)
      if (pass_flags[p][2])
        push_advanced_version();
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_boundary[p]   = -1;
      q_visible_edge[p]  = -1;
      aw_visible_edge[p] = -1;
      w_visible_edge[p]  = -1;
    end
    compute_keys();
    irq_rise_edge = -1;
    reseed_done = 1'b0;
    w_armed = 1'b1;
    a_armed = 1'b1;
  endfunction

  function automatic bit outputs_done();
    return w_pass >= case_passes && q_index >= case_q_words && b_count >= case_kv_words &&
           drain_expect.size() == 0;
  endfunction

  // One unit of waiting: a configuration access in the collision run, else a cycle.
  bit traffic_on;

  task automatic idle();
    if (traffic_on)
      table_traffic();
    else
      @(negedge clk);
  endtask

  bit reseed_done;

  task automatic reseed();
    if (reseed_done)
      return;
    reseed_done = 1'b1;
    w_release = layer_first_pass[reseed_layer];
    while (!(w_pass >= w_release && q_index >= layer_q_base[reseed_layer] &&
             b_count >= layer_kv_base[reseed_layer] && drain_expect.size() == 0))
      idle();
    // the advance of the last token runs for about 140 cycles after its drain
    while (cycle < last_advance_edge + 400)
      idle();
    write_state_tables(1'b1);
    write_expect(REG_POSITION, reseed_mem[0], RESP_OKAY, "POSITION reseed");
    read_expect(REG_POSITION, reseed_mem[0], RESP_OKAY, "POSITION after reseed");
    current_position = int'(reseed_mem[0]);
    if (versions < MAX_VERSIONS)
      push_table_version(1'b1);
    note($sformatf("reseeded at position %0d before layer %0d", reseed_mem[0], reseed_layer));
    w_release = case_passes;
  endtask

  task automatic run_to_end();
    if (has_reseed)
      reseed();
    while (!outputs_done())
      idle();
    // late or extra outputs are caught in this tail
    repeat (300)
      @(negedge clk);
  endtask

  task automatic final_checks(input logic [31:0] status_expected);
    logic [31:0] cos_expected;
    logic [31:0] sin_expected;
    bit          model_differs;

    if (q_index != case_q_words)
      fail($sformatf("%0d query words received, expected %0d", q_index, case_q_words));
    if (kv_index != case_kv_words || b_count != case_kv_words)
      fail($sformatf("%0d KV writes and %0d responses, expected %0d", kv_index, b_count, case_kv_words));
    if (drain_expect.size() != 0)
      fail($sformatf("%0d drain writes still expected", drain_expect.size()));

    read_expect(REG_STATUS, status_expected, RESP_OKAY, "STATUS at the end");
    read_expect(REG_POSITION, 32'(current_position & 16'hFFFF), RESP_OKAY, "POSITION at the end");

    if (case_advances) begin
      model_differs = 1'b0;
      for (int i = 0; i < table_entries; i++) begin
        cos_expected = {11'b0, expect_state_mem[i][20:0]};
        sin_expected = {11'b0, expect_state_mem[64 + i][20:0]};
        if (cos_override_index == i)
          cos_expected = {11'b0, cos_override_value};
        if (cos_override_index != i && version_cos[versions-1][i] !== expect_state_mem[i][20:0])
          model_differs = 1'b1;
        if (version_sin[versions-1][i] !== expect_state_mem[64 + i][20:0])
          model_differs = 1'b1;
        read_expect(TAB_STATE_COS + 12'(4*i), cos_expected, RESP_OKAY, $sformatf("STATE_COS[%0d] at the end", i));
        read_expect(TAB_STATE_SIN + 12'(4*i), sin_expected, RESP_OKAY, $sformatf("STATE_SIN[%0d] at the end", i));
      end
      if (model_differs)
        fail("the bench's own advance of the state tables differs from expect_state.hex");
    end
  endtask

  // ==========================================================================
  // Table traffic for the collision run
  // ==========================================================================
  int          cos_override_index;
  logic [20:0] cos_override_value;
  int          traffic_accesses;
  int          traffic_in_drain;

  function automatic bit state_read_ok(input bit sine, input int index, input int first_version,
                                       input int last_version, input logic [31:0] data);
    for (int v = first_version; v <= last_version; v++) begin
      if (v < 0 || v >= versions)
        continue;
      if (data === {11'b0, sine ? version_sin[v][index] : version_cos[v][index]})
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic table_traffic();
    logic [31:0] data;
    logic [1:0]  resp;
    int          kind;
    int          index;
    int          page;
    int          version_before;
    int          position_before;
    longint      since_boundary;

    since_boundary = cycle - last_boundary_edge;
    if (last_boundary_edge < 0 || since_boundary > 260) begin
      @(negedge clk);
      return;
    end

    traffic_accesses++;
    if (since_boundary < 90)
      traffic_in_drain++;
    kind  = int'(random_below(9));
    index = int'(random_below(64));
    page  = pages_used[random_below(pages_used.size())];
    version_before  = versions - 1;
    position_before = current_position;
    if (last_advance_edge >= 0 && cycle - last_advance_edge < 400)
      version_before--;
    case (kind)
      0, 1: begin
        axil_read((kind == 0 ? TAB_STATE_COS : TAB_STATE_SIN) + 12'(4*index), data, resp);
        if (resp !== RESP_OKAY || !state_read_ok(kind == 1, index, version_before, versions - 1, data))
          fail($sformatf("%s[%0d] read during the drain or advance returned %h (response %b), which no state version holds",
                         kind == 0 ? "STATE_COS" : "STATE_SIN", index, data, resp));
      end
      2: read_expect(TAB_STEP_COS + 12'(4*index), table_word(TAB_STEP_COS, index), RESP_OKAY, "STEP_COS in traffic");
      3: write_expect(TAB_STEP_SIN + 12'(4*index), table_word(TAB_STEP_SIN, index), RESP_OKAY, "STEP_SIN in traffic");
      4: read_expect(TAB_PAGE + 12'(4*page), table_word(TAB_PAGE, page), RESP_OKAY, "PAGE in traffic");
      5: write_expect(TAB_PAGE + 12'(4*page), table_word(TAB_PAGE, page), RESP_OKAY, "PAGE in traffic");
      6: begin
        axil_read(REG_POSITION, data, resp);
        if (resp !== RESP_OKAY || data > 32'(current_position) || data < 32'(position_before))
          fail($sformatf("POSITION read during traffic returned %0d (response %b), expected %0d to %0d", data, resp,
                         position_before, current_position));
      end
      7: write_expect(TAB_STEP_COS + 12'(4*index), table_word(TAB_STEP_COS, index), RESP_OKAY,
                      "STEP_COS in traffic");
      // the counter only moves at a flagged boundary, which is far from this window
      default: write_expect(REG_POSITION, 32'(current_position), RESP_OKAY, "POSITION rewrite in traffic");
    endcase
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    spacing_check = 1'b1;
    arm_case();
  endtask

  task automatic report_workload();
    longint layer_cycles;
    layer_cycles = ((q_last_edge > b_last_edge) ? q_last_edge : b_last_edge) - w_first_edge;
    $display("FIGURE layer_cycles %0d", layer_cycles);
    note($sformatf("first weight beat at edge %0d, last query word at %0d, last KV response at %0d, %0d drain writes checked",
                   w_first_edge, q_last_edge, b_last_edge, drain_matched));
    report_first_outputs();
  endtask

  function automatic int first_group(input int pass, input bit kv);
    for (int g = 0; g < groups; g++)
      if ((pass_kind[pass][g] != 2'd0) == kv)
        return g;
    return -1;
  endfunction

  // With receivers that never stall, the first query word and the first KV
  // write of a pass appear at fixed edges after the pass boundary.
  function automatic void check_first_outputs();
    longint expected;
    for (int p = 0; p < case_passes; p++) begin
      if (pass_boundary[p] < 0 || p == w_early_last_pass)
        continue;
      if (expect_pass_mem[p][15:8] != 0) begin
        expected = pass_boundary[p] + FIRST_OUTPUT_EDGE + GROUP_STRIDE * first_group(p, 1'b0);
        if (q_visible_edge[p] != expected)
          fail($sformatf("pass %0d: qry_valid rose at edge %0d, %0d after the boundary; expected %0d", p,
                         q_visible_edge[p], q_visible_edge[p] - pass_boundary[p], expected - pass_boundary[p]));
      end
      if (expect_pass_mem[p][7:0] != 0) begin
        expected = pass_boundary[p] + FIRST_OUTPUT_EDGE + GROUP_STRIDE * first_group(p, 1'b1);
        if (aw_visible_edge[p] != expected || w_visible_edge[p] != expected)
          fail($sformatf("pass %0d: m_axi_awvalid rose %0d and m_axi_wvalid %0d edges after the boundary; expected %0d", p,
                         aw_visible_edge[p] - pass_boundary[p], w_visible_edge[p] - pass_boundary[p],
                         expected - pass_boundary[p]));
      end
    end
  endfunction

  task automatic report_first_outputs();
    longint q_min;
    longint q_max;
    longint aw_min;
    longint aw_max;
    q_min  = -1;
    q_max  = -1;
    aw_min = -1;
    aw_max = -1;
    for (int p = 0; p < case_passes; p++) begin
      if (q_visible_edge[p] >= 0) begin
        if (q_min < 0 || q_visible_edge[p] - pass_boundary[p] < q_min)
          q_min = q_visible_edge[p] - pass_boundary[p];
        if (q_visible_edge[p] - pass_boundary[p] > q_max)
          q_max = q_visible_edge[p] - pass_boundary[p];
      end
      if (aw_visible_edge[p] >= 0) begin
        if (aw_min < 0 || aw_visible_edge[p] - pass_boundary[p] < aw_min)
          aw_min = aw_visible_edge[p] - pass_boundary[p];
        if (aw_visible_edge[p] - pass_boundary[p] > aw_max)
          aw_max = aw_visible_edge[p] - pass_boundary[p];
      end
    end
    note($sformatf("pass boundary to first query word: %0d to %0d cycles; to first awvalid: %0d to %0d cycles",
                   q_min, q_max, aw_min, aw_max));
  endtask

  task automatic test_review();
    w_bubbles = 1'b1;
    arm_case();
  endtask

  task automatic test_advance();
    spacing_check = 1'b1;
    arm_case();
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int          polls;
    int          hold_target;
    set_kv_attr((case_kv_attr & 32'h001F_0000) | 32'h0000_0027);
    q_ready_percent  = 35;
    aw_ready_percent = 50;
    w_ready_percent  = 40;
    b_delay_max      = 40;
    error_write[0]   = 1;
    error_resp[0]    = RESP_SLVERR;
    error_write[1]   = case_kv_words - 2;
    error_resp[1]    = RESP_DECERR;
    if (error_write[1] <= error_write[0] + 4)
      fail("short3 has too few KV writes for two error responses");
    arm_case();

    // SLVERR with the interrupt disabled
    irq_must_be_low = 1'b1;
    while (b_count <= error_write[0])
      @(negedge clk);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[STATUS_AXI_ERR] && polls < 20);
    if (!status[STATUS_AXI_ERR])
      fail($sformatf("STATUS.AXI_ERR not set after an SLVERR response (STATUS %h)", status));
    if (status[STATUS_FRAME_ERR])
      fail("STATUS.FRAME_ERR set by a write response");
    irq_must_be_low = 1'b0;
    write_expect(REG_IRQ_ENABLE, 32'h2, RESP_OKAY, "IRQ_ENABLE.AXI_ERR");
    cfg_cycles(3);
    if (irq !== 1'b1)
      fail("irq not raised once IRQ_ENABLE.AXI_ERR is set with AXI_ERR pending");
    write_expect(REG_STATUS, 32'h2, RESP_OKAY, "STATUS.AXI_ERR clear");
    cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq still high after STATUS.AXI_ERR was cleared");
    read_status(status);
    if (status[STATUS_AXI_ERR])
      fail("STATUS.AXI_ERR still set after a write of 1");

    // responses withheld: the master fills up to its limit and the next layers wait
    hold_target = layer_kv_base[2] - int'(b_count);
    if (hold_target > 16)
      hold_target = 16;
    b_hold = 1'b1;
    polls = 0;
    while (aw_count - b_count < hold_target && polls < 12000) begin
      @(negedge clk);
      polls++;
    end
    repeat (300)
      @(negedge clk);
    b_hold = 1'b0;
    if (max_outstanding < hold_target)
      fail($sformatf("with write responses withheld only %0d writes were issued, expected %0d", max_outstanding,
                     hold_target));

    // DECERR with the interrupt enabled
    while (b_count <= error_write[1])
      @(negedge clk);
    polls = 0;
    while (irq !== 1'b1 && polls < 200) begin
      @(negedge clk);
      polls++;
    end
    if (irq !== 1'b1)
      fail("irq not raised by a DECERR response");
    read_status(status);
    if (!status[STATUS_AXI_ERR])
      fail("STATUS.AXI_ERR not set after a DECERR response");
    write_expect(REG_STATUS, 32'h2, RESP_OKAY, "STATUS.AXI_ERR clear");
    cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq still high after the second clear");
  endtask

  // The lanes wait at the first column of the layer. The header beats before
  // it, the port register and at most 62 skid entries can hold beats.
  task automatic hold_until_lanes_wait(input string what, input longint accepted_before);
    longint accepted;
    longint skid_before;
    longint skid_beats;
    skid_before = skid_writes;
    repeat (600)
      @(negedge clk);
    accepted   = w_accepted - accepted_before;
    skid_beats = (skid_writes - skid_before) / 2;
    if (wgt_ready !== 1'b0)
      fail($sformatf("%s: wgt_ready still high after %0d beats with the lanes held", what, accepted));
    if (accepted > header_beats + 63)
      fail($sformatf("%s: %0d beats accepted while the lanes were held, more than %0d", what, accepted,
                     header_beats + 63));
    if (skid_beats > 62 || skid_beats < 32)
      fail($sformatf("%s: %0d beats written to the skid buffer while the lanes were held, expected 32 to 62", what,
                     skid_beats));
    note($sformatf("%s: %0d beats accepted and %0d written to the skid buffer while the lanes were held", what,
                   accepted, skid_beats));
  endtask

  task automatic test_skid();
    longint accepted_start;
    arm_case();
    a_release = 0;
    hold_until_lanes_wait("layer 0", 0);

    // the third vector is held back, so the skid buffer fills again in mid-stream
    a_release = 2;

    // long gaps in the second layer
    while (w_pass < layer_first_pass[1])
      @(negedge clk);
    w_gap_per_mille = 6;
    w_gap_min       = 20;
    w_gap_max       = 300;

    while (w_pass <= layer_last_pass[1])
      @(negedge clk);
    w_gap_per_mille = 0;
    accepted_start = w_accepted;
    hold_until_lanes_wait("layer 2", accepted_start);
    a_release = case_vectors;
  endtask

  task automatic test_framing();
    logic [31:0] status;
    int          polls;
    q_check     = 1'b0;
    kv_check    = 1'b0;
    drain_check = 1'b0;
    w_early_last_pass = 0;
    arm_case();
    w_release = 1;
    while (w_pass < 1)
      @(negedge clk);
    polls = 0;
    while (irq !== 1'b1 && polls < 1000) begin
      @(negedge clk);
      polls++;
    end
    if (irq !== 1'b1)
      fail("irq not raised after a pass with wgt_last one beat early");
    read_status(status);
    if (!status[STATUS_FRAME_ERR] || !status[STATUS_UNFRAMED])
      fail($sformatf("STATUS.FRAME_ERR and UNFRAMED not set after a misframed pass (STATUS %h)", status));
    write_expect(REG_STATUS, 32'h1, RESP_OKAY, "STATUS.FRAME_ERR clear");
    read_status(status);
    if (status[STATUS_FRAME_ERR] || !status[STATUS_UNFRAMED])
      fail($sformatf("STATUS %h after a write of 1 to FRAME_ERR: FRAME_ERR must clear and UNFRAMED stay", status));
    cfg_cycles(2);
    if (irq !== 1'b0)
      fail("irq still high after STATUS.FRAME_ERR was cleared");

    // recovery, then a good run
    write_expect(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL.RUN clear before the core reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    core_reset_release();
    read_expect(TAB_PAGE, table_word(TAB_PAGE, 0), RESP_OKAY, "PAGE[0] in the first cycle after the core reset");
    read_expect(REG_STATUS, 32'h0, RESP_OKAY, "STATUS after the core reset");
    write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed after the core reset");
    write_state_tables(1'b0);
    write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL.RUN after the recovery");
    w_early_last_pass = -1;
    q_check     = 1'b1;
    kv_check    = 1'b1;
    drain_check = 1'b1;
    arm_case();
  endtask

  task automatic test_collisions();
    logic [31:0] data;
    logic [1:0]  resp;
    int          last_flagged;
    longint      issued;

    // unmapped addresses
    read_expect(12'h018, 32'h0, RESP_SLVERR, "unmapped 0x018");
    read_expect(12'h3FC, 32'h0, RESP_SLVERR, "unmapped 0x3FC");
    read_expect(12'hC00, 32'h0, RESP_SLVERR, "unmapped 0xC00");
    read_expect(12'hFFC, 32'h0, RESP_SLVERR, "unmapped 0xFFC");
    write_expect(12'h018, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped 0x018");
    write_expect(12'h200, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped 0x200");
    write_expect(12'hE04, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped 0xE04");
    read_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL after unmapped writes");
    read_expect(REG_KV_ATTR, case_kv_attr & 32'h001F_007F, RESP_OKAY, "KV_ATTR after unmapped writes");
    read_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE after unmapped writes");

    last_flagged = -1;
    for (int p = 0; p < case_passes; p++)
      if (pass_flags[p][2])
        last_flagged = p;

    arm_case();
    traffic_on = 1'b1;
    if (has_reseed)
      reseed();
    while (w_pass <= last_flagged)
      idle();
    traffic_on = 1'b0;

    // a state write that meets the last advance is applied after it
    while (cycle < pass_boundary[last_flagged] + 100)
      @(negedge clk);
    cos_override_index = 40;
    cos_override_value = 21'h0A5A5;
    issued = cycle;
    write_expect(TAB_STATE_COS + 12'(4*40), {11'b0, cos_override_value}, RESP_OKAY, "STATE_COS[40] during the advance");
    note($sformatf("state write issued %0d and answered %0d cycles after the last flagged boundary",
                   issued - pass_boundary[last_flagged], cycle - pass_boundary[last_flagged]));
    read_expect(TAB_STATE_COS + 12'(4*40), {11'b0, cos_override_value}, RESP_OKAY, "STATE_COS[40] read back");
  endtask

  task automatic core_reset_checks_after(input string where);
    logic [31:0] status;
    // first access: a core resource
    read_expect(TAB_STEP_COS, table_word(TAB_STEP_COS, 0), RESP_OKAY,
                $sformatf("STEP_COS[0] in the first cycle after the core reset %s", where));
    read_status(status);
    if (status[STATUS_STATE_VALID] || status[STATUS_CORE_RESET])
      fail($sformatf("STATUS %h after the core reset %s: STATE_VALID and CORE_RESET must be clear", status, where));
    read_expect(REG_POSITION, 32'h0, RESP_OKAY, $sformatf("POSITION after the core reset %s", where));
    read_expect(REG_CONTROL, 32'h1, RESP_OKAY, $sformatf("CONTROL kept through the core reset %s", where));
    read_expect(REG_KV_ATTR, case_kv_attr & 32'h001F_007F, RESP_OKAY,
                $sformatf("KV_ATTR kept through the core reset %s", where));
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int          flagged;
    w_hold_in_reset = 1'b1;

    // in mid-load, with an access that meets the reset and accesses during it
    arm_case();
    while (a_accepted < 60)
      @(negedge clk);
    reset_with_access = 1'b1;
    write_expect(TAB_PAGE + 12'(4*pages_used[0]), table_word(TAB_PAGE, pages_used[0]), RESP_SLVERR,
                 "PAGE write that meets the core reset");
    read_status(status);
    if (!status[STATUS_CORE_RESET])
      fail($sformatf("STATUS.CORE_RESET clear while rst_n is low (STATUS %h)", status));
    read_expect(TAB_STATE_COS, 32'h0, RESP_SLVERR, "STATE_COS read during the core reset");
    read_expect(REG_POSITION, 32'h0, RESP_SLVERR, "POSITION read during the core reset");
    write_expect(TAB_STEP_SIN, table_word(TAB_STEP_SIN, 0), RESP_SLVERR, "STEP_SIN write during the core reset");
    core_reset_release();
    core_reset_checks_after("in mid-load");
    write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed");

    // in mid-pass and mid-stream, after a table write
    arm_case();
    while (!(w_pass > 0 || w_beat >= 1900))
      @(negedge clk);
    write_expect(TAB_PAGE + 12'(4*pages_used[0]), table_word(TAB_PAGE, pages_used[0]), RESP_OKAY, "PAGE before the reset");
    while (pass_boundary[0] < 0)
      @(negedge clk);
    while (cycle < pass_boundary[0] + FIRST_OUTPUT_EDGE + GROUP_STRIDE * first_group(0, 1'b0))
      @(negedge clk);
    if (qry_valid !== 1'b1)
      fail("no query word on the port when the mid-pass reset was asserted");
    rst_n = 1'b0;
    repeat (5)
      @(negedge clk);
    core_reset_release();
    core_reset_checks_after("in mid-pass");
    write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed");

    // in mid-advance
    flagged = -1;
    for (int p = case_passes - 1; p >= 0; p--)
      if (pass_flags[p][2])
        flagged = p;
    arm_case();
    while (pass_boundary[flagged] < 0)
      @(negedge clk);
    while (cycle < pass_boundary[flagged] + 140)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (6)
      @(negedge clk);
    core_reset_release();
    core_reset_checks_after("in mid-advance");

    // a fresh run from seeded tables
    write_state_tables(1'b0);
    write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed");
    read_expect(REG_STATUS, 32'h4, RESP_OKAY, "STATUS after seeding");
    w_hold_in_reset = 1'b0;
    spacing_check   = 1'b1;
    arm_case();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] attr_a;
    logic [31:0] attr_b;
    logic [31:0] status;
    longint      accepted_at_end;
    longint      boundary;
    attr_a = (case_kv_attr & 32'h001F_0000) | 32'h0000_005B;
    attr_b = (case_kv_attr & 32'h001F_0000) | 32'h0000_0026;
    set_kv_attr(attr_a);
    arm_case();

    // a table write, then the configuration reset in mid-layer
    while (!(w_pass == layer_last_pass[0] && w_beat > 700))
      @(negedge clk);
    write_expect(TAB_PAGE + 12'(4*pages_used[0]), table_word(TAB_PAGE, pages_used[0]), RESP_OKAY, "PAGE before the reset");
    irq_must_be_low = 1'b1;
    cfg_edge();
    cfg_rst_n = 1'b0;
    cfg_cycles(1);

    // a read, then a write, shown alone during the reset and withdrawn
    axil_present(1'b0, REG_CONTROL, 2);
    axil_present(1'b1, REG_CONTROL, 2);
    cfg_cycles(1);
    cfg_rst_n = 1'b1;
    read_expect(TAB_STATE_COS, table_word(TAB_STATE_COS, 0), RESP_OKAY,
                "STATE_COS[0] in the first cycle after the configuration reset");
    read_expect(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL after the configuration reset");
    read_expect(REG_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE after the configuration reset");
    read_expect(REG_KV_ATTR, KV_ATTR_RESET, RESP_OKAY, "KV_ATTR after the configuration reset");
    read_status(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS %h after the configuration reset, expected only STATE_VALID", status));
    read_expect(TAB_STATE_SIN, table_word(TAB_STATE_SIN, 0), RESP_OKAY, "STATE_SIN[0] after the configuration reset");
    read_expect(TAB_STATE_COS + 12'h4, table_word(TAB_STATE_COS, 1), RESP_OKAY, "STATE_COS[1] after the configuration reset");
    read_expect(TAB_PAGE, table_word(TAB_PAGE, 0), RESP_OKAY, "PAGE[0] after the configuration reset");

    // layer 0 ends on its own copy; layer 1 waits for RUN
    while (w_pass <= layer_last_pass[0])
      @(negedge clk);
    boundary = pass_boundary[layer_last_pass[0]];
    accepted_at_end = w_accepted;
    while (cycle < boundary + 1500)
      @(negedge clk);
    if (q_index != layer_q_words[0] || aw_count != layer_kv_words[0])
      fail($sformatf("with RUN clear: %0d query words and %0d KV writes, expected layer 0's %0d and %0d",
                     q_index, aw_count, layer_q_words[0], layer_kv_words[0]));
    if (w_accepted - accepted_at_end > header_beats + 63)
      fail($sformatf("with RUN clear: %0d beats of layer 1 accepted", w_accepted - accepted_at_end));
    if (wgt_ready !== 1'b0)
      fail("with RUN clear: wgt_ready still high");

    for (int l = 1; l < case_layers; l++)
      layer_attr[l] = attr_b;
    write_expect(REG_KV_ATTR, attr_b, RESP_OKAY, "KV_ATTR for the next layers");
    write_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE");
    write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL.RUN again");
  endtask

  task automatic test_extremes();
    spacing_check = 1'b1;
    arm_case();
  endtask

  // Layer 0 of long3 has one key on passes 0 and 1 and a second after the
  // advance of pass 1, and 132 query words, whose half layer 2 needs.
  task automatic test_lookup();
    int          page;
    logic [31:0] entry;
    longint      lookup_edge;

    spacing_check = 1'b1;
    arm_case();
    if (pass_position[0] != pass_position[1] || pass_position[1] == pass_position[layer_last_pass[0]] ||
        first_group(0, 1'b1) < 0 || first_group(1, 1'b1) < 0 ||
        layer_q_words[0] <= 128 || case_layers < 3)
      fail("long3 lacks a layer with two keys, a repeated key and more than 128 query words");

    // PAGE rewritten between the lookup of pass 0 and the boundary of pass 1
    page  = (pass_position[0] >> 4) & 255;
    entry = table_word(TAB_PAGE, page);
    while (pass_boundary[0] < 0)
      @(negedge clk);
    lookup_edge = pass_boundary[0] + WORD_A_EDGE + 1 + GROUP_STRIDE * first_group(0, 1'b1);
    while (cycle < lookup_edge + 20)
      @(negedge clk);
    write_expect(TAB_PAGE + 12'(4*page), entry ^ 32'h0A5A_5A5A, RESP_OKAY, "PAGE rewrite inside a key");
    read_expect(TAB_PAGE + 12'(4*page), entry ^ 32'h0A5A_5A5A, RESP_OKAY, "PAGE rewrite read back");
    if (pass_boundary[1] >= 0)
      fail("the PAGE rewrite was answered after the boundary of pass 1");

    // pass 1 keeps the entry read for pass 0, so the old one is put back after
    // the time at which a lookup of pass 1 would read the macro
    while (pass_boundary[1] < 0)
      @(negedge clk);
    lookup_edge = pass_boundary[1] + WORD_A_EDGE + 1 + GROUP_STRIDE * first_group(1, 1'b1);
    while (cycle < lookup_edge + 20)
      @(negedge clk);
    write_expect(TAB_PAGE + 12'(4*page), entry, RESP_OKAY, "PAGE restored");
  endtask

  // A pass that ends fewer edges than these after the previous boundary may
  // spoil the previous pass (Interface, section 8.2).
  localparam int BOUND_PLAIN   = 78;
  localparam int BOUND_ADVANCE = 78;

  // Pass 1 of the handover case is cut short so that its boundary falls 78 to
  // 82 edges after that of pass 0, whose only KV group is its last. The drain
  // takes pass 1, which carries another position, while the page lookup of
  // pass 0 at edge 79 is under way. Closer boundaries are left out, because
  // the words of pass 0 are not defined below the bound B of the Interface,
  // section 8.2. A core reset cuts the short pass.
  localparam int HANDOVER_FIRST = 78;
  localparam int HANDOVER_LAST  = 82;

  task automatic test_handover();
    logic [31:0] status;
    int          page;

    if (first_group(0, 1'b1) != groups - 1 || case_passes != 2 || pass_flags[0][1] || pass_flags[0][2])
      fail("handover case lacks a first pass without flags whose only KV group is the last");
    if (HANDOVER_FIRST < BOUND_PLAIN)
      fail($sformatf("handover spacing %0d is below the bound %0d", HANDOVER_FIRST, BOUND_PLAIN));
    page = (case_position >> 4) & 255;
    w_early_last_pass = 1;
    for (int spacing = HANDOVER_FIRST; spacing <= HANDOVER_LAST; spacing++) begin
      w_early_beats = spacing - header_beats;
      arm_case();

      // another position for pass 1, written after pass 0 took its copy
      while (!(w_pass == 0 && w_beat >= 1000))
        @(negedge clk);
      write_expect(REG_POSITION, 32'(case_position + 1), RESP_OKAY, "POSITION for the short pass");

      while (pass_boundary[1] < 0)
        @(negedge clk);
      if (pass_boundary[1] - pass_boundary[0] != spacing)
        fail($sformatf("short pass boundary %0d edges after pass 0, expected %0d",
                       pass_boundary[1] - pass_boundary[0], spacing));
      while (cycle < pass_boundary[1] + 20)
        @(negedge clk);
      if (q_index != pass_q_base[1] || kv_index != pass_kv_base[1] || drain_expect.size() != 0)
        fail($sformatf("boundary spacing %0d: %0d query words, %0d KV writes and %0d drain writes of pass 0 pending",
                       spacing, pass_q_base[1] - q_index, pass_kv_base[1] - kv_index, drain_expect.size()));

      // the words of the short pass are not defined, nor is KEY_ERR after it
      q_check     = 1'b0;
      kv_check    = 1'b0;
      drain_check = 1'b0;
      read_status(status);
      if ((status & ~32'h10) !== 32'h25)
        fail($sformatf("boundary spacing %0d: STATUS %h after the short pass, expected FRAME_ERR, UNFRAMED and STATE_VALID",
                       spacing, status));

      // recovery of Interface section 8.2
      write_expect(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL.RUN clear before the core reset");
      rst_n = 1'b0;
      repeat (5)
        @(negedge clk);
      core_reset_release();
      read_expect(TAB_PAGE + 12'(4*page), table_word(TAB_PAGE, page), RESP_OKAY,
                  "PAGE in the first cycle after the core reset");
      read_status(status);
      if ((status & ~32'h10) !== 32'h1)
        fail($sformatf("boundary spacing %0d: STATUS %h after the core reset, expected FRAME_ERR alone", spacing,
                       status));
      write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed after the core reset");
      write_state_tables(1'b0);
      write_expect(REG_STATUS, status & 32'h13, RESP_OKAY, "STATUS clear");
      read_expect(REG_STATUS, 32'h4, RESP_OKAY, "STATUS before RUN");
      write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL.RUN after the recovery");
      q_check     = 1'b1;
      kv_check    = 1'b1;
      drain_check = 1'b1;
    end

    // the whole case
    w_early_last_pass = -1;
    w_early_beats     = COLUMNS - 1;
    spacing_check     = 1'b1;
    arm_case();
  endtask

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  // The configuration side sets a W1C bit at the first cfg_clk edge after
  // the event's edge T. cfg_clk rises at odd clk edges.
  function automatic longint status_edge(input longint event_edge);
    return ((event_edge + 1) % 2 == 1) ? event_edge + 1 : event_edge + 2;
  endfunction

  function automatic longint key_error_edge(input int pass);
    return pass_boundary[pass] + WORD_A_EDGE + 1 + GROUP_STRIDE * first_group(pass, 1'b1);
  endfunction

  // A STATUS write driven straight on the slave so that it is answered, and
  // so applied, at the given cfg_clk edge. The valids are sampled four edges
  // before it and the transfer is two edges before it (Interface, section
  // 4.6). The access engine must be idle.
  task automatic status_clear_at(input longint clear_edge, input logic [31:0] bits, input string what);
    if (cycle > clear_edge - 5) begin
      fail($sformatf("%s: STATUS clear for edge %0d started too late", what, clear_edge));
      return;
    end
    while (cycle < clear_edge - 5)
      @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = REG_STATUS;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = bits;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    @(negedge clk);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
      fail($sformatf("%s: awready %b wready %b at edge %0d, expected both high two edges before the transfer",
                     what, s_axil_awready, s_axil_wready, cycle));
    while (cycle < clear_edge - 2)
      @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    @(negedge clk);
    if (s_axil_bvalid !== 1'b0)
      fail($sformatf("%s: STATUS clear answered before edge %0d", what, clear_edge));
    @(negedge clk);
    if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== RESP_OKAY)
      fail($sformatf("%s: STATUS clear not answered OKAY at edge %0d (bvalid %b bresp %b)", what, clear_edge,
                     s_axil_bvalid, s_axil_bresp));
    cfg_edge();
    @(negedge clk);
  endtask

  task automatic write_state_version(input int version);
    for (int i = 0; i < table_entries; i++) begin
      write_expect(TAB_STATE_COS + 12'(4*i), {11'b0, version_cos[version][i]}, RESP_OKAY, "STATE_COS seed");
      write_expect(TAB_STATE_SIN + 12'(4*i), {11'b0, version_sin[version][i]}, RESP_OKAY, "STATE_SIN seed");
    end
  endtask

  function automatic void check_everything();
    check_pass_limit = MAX_PASSES;
    q_check_limit    = MAX_Q_WORDS;
    kv_check_limit   = MAX_KV_WORDS;
  endfunction

  // Only passes before this one are defined after a framing fault in it
  function automatic void check_before(input int pass);
    check_pass_limit = pass;
    q_check_limit    = pass_q_base[pass];
    kv_check_limit   = pass_kv_base[pass];
  endfunction

  // Recovery of Interface section 8.2, which also starts a token afresh.
  // The sources restart at edge R+1 while RUN is clear, and the POSITION
  // write is presented in the first cfg_clk cycle after the core reset.
  // Outputs from the pass given on are not checked.
  task automatic restart_begin(input int layer, input string why, input int fault_pass);
    logic [31:0] status;
    write_expect(REG_CONTROL, 32'h0, RESP_OKAY, $sformatf("CONTROL.RUN clear %s", why));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6)
      @(negedge clk);
    core_reset_release();
    axil_post(1'b1, REG_POSITION, 32'(pass_position[layer_first_pass[layer]]), RESP_OKAY,
              $sformatf("POSITION in the first cycle after the core reset %s", why));
    @(negedge clk);
    if (fault_pass < 0)
      check_everything();
    else
      check_before(fault_pass);
    arm_sources(layer);
    while (!axil_done)
      @(negedge clk);
    read_status(status);
    if (status[STATUS_UNFRAMED] || status[STATUS_CORE_RESET] || !status[STATUS_STATE_VALID])
      fail($sformatf("STATUS %h after the core reset and POSITION write %s: UNFRAMED and CORE_RESET must be clear, STATE_VALID set",
                     status, why));
    write_state_version(versions - 1);
    if ((status & 32'h13) != 0)
      write_expect(REG_STATUS, status & 32'h13, RESP_OKAY, $sformatf("STATUS clear %s", why));
  endtask

  task automatic restart_run(input string why);
    read_expect(REG_STATUS, 32'h4, RESP_OKAY, $sformatf("STATUS before RUN %s", why));
    write_expect(REG_CONTROL, 32'h1, RESP_OKAY, $sformatf("CONTROL.RUN %s", why));
  endtask

  task automatic restart_token(input int layer, input string why, input int fault_pass);
    restart_begin(layer, why, fault_pass);
    restart_run(why);
  endtask

  // Weight beat of a column of a pass, generated from the pass's seed
  function automatic logic [511:0] column_beat(input int pass, input int column);
    logic [31:0]  state;
    logic [31:0]  next_state;
    logic [511:0] beat;
    state = wgen_mem[pass][63:32];
    for (int c = 0; c <= column; c++) begin
      beat  = weight_column(pass, c, state, next_state);
      state = next_state;
    end
    return beat;
  endfunction

  // A wgt_last on column c of a pass makes columns c+1 to c+H the next
  // header. The first column from the given one whose header flags suit the
  // case: for a hang, the first flag set; else all three flags clear, another
  // layer index and a key or value group.
  function automatic int garbage_column(input int pass, input int from, input bit want_first);
    logic [511:0] beat;
    logic [8:0]   flags;
    bit           kv_group;
    for (int c = from; c < COLUMNS - header_beats - 1; c++) begin
      beat     = column_beat(pass, c + header_beats);
      flags    = beat[21*case_lanes + 16*groups - 512*(header_beats-1) +: 9];
      kv_group = 1'b0;
      for (int g = 0; g < groups; g++)
        if (beat[21*case_lanes + 16*g - 512*(header_beats-1) +: 2] != 2'd0)
          kv_group = 1'b1;
      if (want_first && flags[0])
        return c;
      if (!want_first && flags[2:0] == 3'b000 && flags[8:3] != pass_flags[pass][8:3] && kv_group)
        return c;
    end
    fail($sformatf("pass %0d has no column from %0d that gives the wanted header", pass, from));
    return from;
  endfunction

  // Waits for a framing fault to show in STATUS and checks the bits
  task automatic expect_frame_error(input string what, input int cycles);
    logic [31:0] status;
    int          polls;
    polls = 0;
    while (irq !== 1'b1 && polls < cycles) begin
      @(negedge clk);
      polls++;
    end
    if (irq !== 1'b1)
      fail($sformatf("%s: irq not raised within %0d cycles", what, cycles));
    read_status(status);
    if (!status[STATUS_FRAME_ERR] || !status[STATUS_UNFRAMED] || status[STATUS_AXI_ERR] ||
        status[STATUS_CORE_RESET] || !status[STATUS_STATE_VALID] || status[31:6] != 0)
      fail($sformatf("%s: STATUS %h, expected FRAME_ERR, UNFRAMED and STATE_VALID", what, status));
  endtask

  // The pass before the faulty pass is checked only when the faulty pass
  // ends at least B edges after it
  function automatic void check_fault_spacing(input int pass, input longint end_edge, input string what);
    int bound;
    bound = pass_flags[pass-1][2] ? BOUND_ADVANCE : BOUND_PLAIN;
    if (pass_boundary[pass-1] < 0 || end_edge - pass_boundary[pass-1] < bound)
      fail($sformatf("%s: faulty pass ends %0d edges after the previous boundary, below the bound %0d", what,
                     end_edge - pass_boundary[pass-1], bound));
  endfunction

  // Outputs of the passes before the fault are delivered
  task automatic expect_delivered(input string what);
    int polls;
    polls = 0;
    while ((q_index < q_check_limit || kv_index < kv_check_limit || drain_expect.size() != 0) && polls < 4000) begin
      @(negedge clk);
      polls++;
    end
    if (q_index < q_check_limit || kv_index < kv_check_limit || drain_expect.size() != 0)
      fail($sformatf("%s: %0d query words, %0d KV writes and %0d drain writes before the fault not delivered", what,
                     q_check_limit - q_index, kv_check_limit - kv_index, drain_expect.size()));
    note($sformatf("%s: fault in pass %0d, the %0d query words and %0d KV writes before it checked", what,
                   check_pass_limit, q_check_limit - layer_q_base[layer_origin],
                   kv_check_limit - layer_kv_base[layer_origin]));
  endtask

  // Checks that irq rises exactly two edges after the status edge
  task automatic expect_irq_at(input longint set_edge, input string what);
    while (cycle < set_edge + 3)
      @(negedge clk);
    if (irq_rise_edge != set_edge + 2)
      fail($sformatf("%s: irq rose at edge %0d, expected %0d (bit set at %0d)", what, irq_rise_edge,
                     set_edge + 2, set_edge));
  endtask

  task automatic wait_token_outputs(input int last_layer, input string what);
    int polls;
    polls = 0;
    while (!(w_pass > layer_last_pass[last_layer] &&
             q_index >= layer_q_base[last_layer] + layer_q_words[last_layer] &&
             b_count >= layer_kv_base[last_layer] + layer_kv_words[last_layer] &&
             drain_expect.size() == 0) && polls < 200000) begin
      @(negedge clk);
      polls++;
    end
    repeat (300)
      @(negedge clk);
    if (q_index != layer_q_base[last_layer] + layer_q_words[last_layer] ||
        kv_index != layer_kv_base[last_layer] + layer_kv_words[last_layer])
      fail($sformatf("%s: %0d query words and %0d KV writes, expected %0d and %0d", what, q_index, kv_index,
                     layer_q_base[last_layer] + layer_q_words[last_layer],
                     layer_kv_base[last_layer] + layer_kv_words[last_layer]));
  endtask

  task automatic test_errors();
    logic [31:0] status;
    int          token_b;
    int          pass;
    int          column;
    longint      set_edge;
    longint      accept_edge;

    // the case: two third keys, a second token, a layer with an empty column 0
    token_b = -1;
    for (int l = 1; l < case_layers; l++)
      if (token_b < 0 && pass_flags[layer_last_pass[l-1]][2])
        token_b = l;
    compute_keys();
    if (layer_key_error_pass[0] != layer_first_pass[0] + 3 || token_b != 5 || case_layers != 6 ||
        layer_last_pass[2] - layer_first_pass[2] != 3 || wgen_mem[layer_first_pass[3]][31:16] != 16'd1)
      fail("the errors case lacks its third key, its second token or its layer with column 0 empty");
    spacing_check = 1'b0;

    // ------------------------------------------------------------------------
    // Third keys: from two advances with the interrupt enabled, and from
    // POSITION writes that return to the first key with it disabled
    // ------------------------------------------------------------------------
    pass_position_actual[layer_first_pass[2] + 1] = pass_position[layer_first_pass[2]] + 12;
    arm_case();

    pass = layer_key_error_pass[0];
    while (pass_boundary[pass] < 0)
      @(negedge clk);
    set_edge = status_edge(key_error_edge(pass));
    expect_irq_at(set_edge, "KEY_ERR of layer 0");
    read_expect(REG_STATUS, 32'h14, RESP_OKAY, "STATUS after the third key of layer 0");
    write_expect(REG_STATUS, 32'h10, RESP_OKAY, "STATUS.KEY_ERR clear");
    cfg_cycles(2);
    if (irq !== 1'b0)
      fail("irq still high after STATUS.KEY_ERR was cleared");
    read_expect(REG_STATUS, 32'h4, RESP_OKAY, "STATUS after the KEY_ERR clear");
    write_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE without KEY_ERR");
    irq_must_be_low = 1'b1;

    pass = layer_first_pass[2];
    while (!(w_pass == pass && w_beat >= 1000))
      @(negedge clk);
    write_expect(REG_POSITION, 32'(pass_position_actual[pass + 1]), RESP_OKAY, "POSITION for a second key");
    while (!(w_pass == pass + 1 && w_beat >= 1000))
      @(negedge clk);
    write_expect(REG_POSITION, 32'(pass_position[pass]), RESP_OKAY, "POSITION back to the first key");
    compute_keys();
    if (layer_key_error_pass[2] != pass + 2)
      fail("the POSITION writes do not give layer 2 a third key");

    // the event and a clear of the same bit meet in one cfg_clk cycle
    pass = layer_key_error_pass[2];
    while (pass_boundary[pass] < 0)
      @(negedge clk);
    set_edge = status_edge(key_error_edge(pass));
    status_clear_at(set_edge, 32'h10, "KEY_ERR clear on its own edge");
    read_expect(REG_STATUS, 32'h14, RESP_OKAY, "STATUS.KEY_ERR after an event that meets its clear");
    write_expect(REG_STATUS, 32'h10, RESP_OKAY, "STATUS.KEY_ERR clear");
    read_expect(REG_STATUS, 32'h4, RESP_OKAY, "STATUS after the second KEY_ERR clear");
    irq_must_be_low = 1'b0;

    wait_token_outputs(case_layers - 1, "whole case with third keys");
    read_expect(REG_STATUS, 32'h4, RESP_OKAY, "STATUS after the whole case");
    pass_position_actual[layer_first_pass[2] + 1] = pass_position[layer_first_pass[2] + 1];

    // ------------------------------------------------------------------------
    // A pass of layer 1 cut short at column 1000, whose FRAME_ERR meets a
    // clear of the bit
    // ------------------------------------------------------------------------
    pass = layer_first_pass[1] + 1;
    w_early_last_pass = pass;
    w_early_beats     = 1001;
    restart_token(0, "before the cut pass", pass);
    w_watch_pass = pass;
    w_watch_beat = header_beats + 1000 - 40;
    while (w_watch_edge < 0)
      @(negedge clk);
    accept_edge = w_watch_edge + 40;
    set_edge    = status_edge(accept_edge + 1);
    status_clear_at(set_edge, 32'h1, "FRAME_ERR clear on its own edge");
    if (pass_boundary[pass] != accept_edge)
      fail($sformatf("the early wgt_last was accepted at edge %0d, not at %0d", pass_boundary[pass], accept_edge));
    check_fault_spacing(pass, pass_boundary[pass], "pass cut at column 1000");
    expect_irq_at(set_edge, "FRAME_ERR of a pass cut at column 1000");
    expect_frame_error("pass cut at column 1000", 10);
    write_expect(REG_STATUS, 32'h31, RESP_OKAY, "STATUS clear of FRAME_ERR, KEY_ERR and UNFRAMED");
    read_expect(REG_STATUS, 32'h24, RESP_OKAY, "STATUS after a W1C write: UNFRAMED stays");
    expect_delivered("pass cut at column 1000");
    w_early_last_pass = -1;
    w_early_beats     = COLUMNS - 1;

    // ------------------------------------------------------------------------
    // A first pass cut at column 20 while its vector is held: the fault
    // counts from the edge at which the beat leaves the skid FIFO
    // ------------------------------------------------------------------------
    pass = layer_first_pass[0];
    w_early_last_pass = pass;
    w_early_beats     = 21;
    restart_begin(0, "before the held short pass", pass);
    if (pass_boundary[pass] < 0)
      fail("the short first pass was not taken while RUN was clear");
    repeat (600)
      @(negedge clk);
    if (wgt_ready !== 1'b0)
      fail("wgt_ready still high with RUN clear");
    if (irq !== 1'b0)
      fail("irq raised while the short pass waits in the skid FIFO");
    restart_run("with the short pass in the skid FIFO");
    expect_frame_error("short pass held in the skid FIFO", 2000);
    w_early_last_pass = -1;
    w_early_beats     = COLUMNS - 1;

    // ------------------------------------------------------------------------
    // A spurious wgt_last in a key and value pass after the layer's first
    // key pass, whose remainder header carries no flag, another layer index
    // and a key or value group
    // ------------------------------------------------------------------------
    pass   = layer_first_pass[2] + 2;
    column = garbage_column(pass, 1000, 1'b0);
    w_spurious_pass = pass;
    w_spurious_beat = header_beats + column;
    restart_token(0, "before the spurious wgt_last in a KV pass", pass);
    while (w_spurious_edge < 0)
      @(negedge clk);
    check_fault_spacing(pass, w_spurious_edge, "spurious wgt_last in a KV pass");
    expect_irq_at(status_edge(w_spurious_edge + 1), "FRAME_ERR of a spurious wgt_last in a KV pass");
    expect_frame_error($sformatf("spurious wgt_last on column %0d of a KV pass", column), 10);
    expect_delivered("spurious wgt_last in a KV pass");
    w_spurious_pass = -1;

    // ------------------------------------------------------------------------
    // wgt_last held one beat too long, onto header beat 0 of layer 3, whose
    // column 0 is empty, so the header framed after it has no flag
    // ------------------------------------------------------------------------
    pass = layer_first_pass[3];
    w_spurious_pass = pass;
    w_spurious_beat = 0;
    restart_token(0, "before the long wgt_last", pass);
    while (w_spurious_edge < 0)
      @(negedge clk);
    expect_frame_error("wgt_last on header beat 0", 200);
    if (irq_rise_edge < w_spurious_edge + 4)
      fail($sformatf("irq rose %0d edges after the faulty beat was accepted", irq_rise_edge - w_spurious_edge));
    expect_delivered("wgt_last on header beat 0");
    if (pass_boundary[pass] >= 0)
      check_fault_spacing(pass, pass_boundary[pass], "wgt_last on header beat 0");
    w_spurious_pass = -1;

    // ------------------------------------------------------------------------
    // The first token whole, then in the second a spurious wgt_last whose
    // remainder header carries the first flag, so the block may stop. A
    // configuration reset clears FRAME_ERR but not UNFRAMED.
    // ------------------------------------------------------------------------
    pass   = layer_first_pass[token_b] + 1;
    column = garbage_column(pass, 1000, 1'b1);
    w_spurious_pass = pass;
    w_spurious_beat = header_beats + column;
    restart_token(0, "before the first token", pass);
    while (w_spurious_edge < 0)
      @(negedge clk);
    check_fault_spacing(pass, w_spurious_edge, "spurious wgt_last with a first flag");
    expect_irq_at(status_edge(w_spurious_edge + 1), "FRAME_ERR of a spurious wgt_last with a first flag");
    expect_frame_error($sformatf("spurious wgt_last on column %0d with a first flag", column), 10);
    expect_delivered("spurious wgt_last with a first flag");
    w_spurious_pass = -1;
    repeat (2000)
      @(negedge clk);

    cfg_edge();
    cfg_rst_n = 1'b0;
    cfg_cycles(3);
    cfg_rst_n = 1'b1;
    read_expect(REG_STATUS, 32'h24, RESP_OKAY, "STATUS in the first cycle after the configuration reset");
    if (irq !== 1'b0)
      fail("irq high after the configuration reset");
    read_expect(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL after the configuration reset");
    write_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE after the configuration reset");
    restart_token(token_b, "after the configuration reset", -1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  logic [31:0] bench_seed;

  // Knobs and counters that a section starts from. Sources stay disarmed
  // until the section arms them after its power-on reset.
  function automatic void clear_bench_state();
    random_state          = bench_seed;
    w_armed               = 1'b0;
    a_armed               = 1'b0;
    w_gap_per_mille       = 0;
    w_gap_min             = 0;
    w_gap_max             = 0;
    w_bubbles             = 1'b0;
    w_early_last_pass     = -1;
    w_early_beats         = COLUMNS - 1;
    w_spurious_pass       = -1;
    w_spurious_beat       = -1;
    w_watch_pass          = -1;
    w_watch_beat          = -1;
    check_pass_limit      = MAX_PASSES;
    q_check_limit         = MAX_Q_WORDS;
    kv_check_limit        = MAX_KV_WORDS;
    layer_origin          = 0;
    irq_rise_edge         = -1;
    w_hold_in_reset       = 1'b0;
    q_ready_percent       = 100;
    q_check               = 1'b1;
    aw_ready_percent      = 100;
    w_ready_percent       = 100;
    b_delay_max           = 0;
    b_hold                = 1'b0;
    kv_check              = 1'b1;
    error_write[0]        = -1;
    error_write[1]        = -1;
    error_resp[0]         = RESP_OKAY;
    error_resp[1]         = RESP_OKAY;
    max_outstanding       = 0;
    drain_check           = 1'b1;
    drain_matched         = 0;
    skid_writes           = 0;
    irq_must_be_low       = 1'b0;
    reset_with_access     = 1'b0;
    spacing_check         = 1'b0;
    traffic_on            = 1'b0;
    traffic_accesses      = 0;
    traffic_in_drain      = 0;
    cos_override_index    = -1;
    cos_override_value    = '0;
    versions              = 0;
    current_position      = 0;
    kv_memory.delete();
  endfunction

  // One section: a case from power-on reset to its final checks, with its
  // own cycle limit
  task automatic run_section(input string name);
    string       section_case;
    logic [31:0] irq_enable;
    longint      section_cycles;

    section_name = name;
    clear_bench_state();
    irq_enable = 32'h3;
    case (name)
      "workload":     begin section_case = "layer64";  section_cycles = 140000; end
      "review":       begin section_case = "short3";   section_cycles = 40000;  end
      "advance":      begin section_case = "advance";  section_cycles = 50000;  end
      "backpressure": begin section_case = "short3";   section_cycles = 60000;  irq_enable = 32'h0; end
      "skid":         begin section_case = "short3";   section_cycles = 80000;  end
      "framing":      begin section_case = "short3";   section_cycles = 60000;  irq_enable = 32'h1; end
      "collisions":   begin section_case = "advance";  section_cycles = 60000;  end
      "core_reset":   begin section_case = "advance";  section_cycles = 80000;  end
      "cfg_reset":    begin section_case = "short3";   section_cycles = 60000;  end
      "extremes":     begin section_case = "extremes"; section_cycles = 40000;  end
      "lookup":       begin section_case = "long3";    section_cycles = 70000;  end
      "handover":     begin section_case = "handover"; section_cycles = 60000;  end
      "errors":       begin section_case = "errors";   section_cycles = 260000; irq_enable = 32'h13; end
      default: begin
        fail($sformatf("unknown section %s", name));
        finish_run();
      end
    endcase
    watchdog_cycles = cycle + section_cycles;
    start_run(section_case, irq_enable);

    case (name)
      "workload":     test_workload();
      "review":       test_review();
      "advance":      test_advance();
      "backpressure": test_backpressure();
      "skid":         test_skid();
      "framing":      test_framing();
      "collisions":   test_collisions();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "extremes":     test_extremes();
      "lookup":       test_lookup();
      "handover":     test_handover();
      "errors":       test_errors();
      default:        ;
    endcase
    run_to_end();

    if (q_ready_percent == 100 && aw_ready_percent == 100 && w_ready_percent == 100 && b_delay_max == 0)
      check_first_outputs();

    case (name)
      "workload":     report_workload();
      "advance":      if (advances_seen == 0) fail("the advance case carried no advance flag");
      "backpressure": note($sformatf("at most %0d KV writes were outstanding", max_outstanding));
      "errors":       check_kv_image("KV memory after the recoveries");
      "collisions": begin
        note($sformatf("%0d table accesses near a drain or advance, %0d inside a drain", traffic_accesses,
                       traffic_in_drain));
        if (traffic_in_drain == 0)
          fail("no table access met a drain");
      end
      default:        ;
    endcase
    final_checks(32'h4);
    if (error_count == 0)
      note($sformatf("%0d passes, %0d query words, %0d KV writes and %0d drain writes checked", case_passes,
                     q_index, kv_index, drain_matched));
  endtask

  string run_sections [$];

  initial begin
    rst_n          = 1'b0;
    cfg_rst_n      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'h00;
    wgt_valid      = 1'b0;
    wgt_data       = '0;
    wgt_last       = 1'b0;
    act_valid      = 1'b0;
    act_data       = '0;
    act_last       = 1'b0;
    qry_ready      = 1'b0;
    m_axi_awready  = 1'b0;
    m_axi_wready   = 1'b0;
    m_axi_bvalid   = 1'b0;
    m_axi_bresp    = 2'b00;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awprot  = 3'b000;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = 4'h0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arprot  = 3'b000;
    s_axil_rready  = 1'b0;

    error_count           = 0;
    finishing             = 1'b0;
    watchdog_cycles       = 0;
    core_reset_sampled    = 1'b1;
    core_reset_last_edge  = -1;
    core_reset_edges      = 0;
    aw_attr_at_reset      = 1'b0;
    cfg_reset_pending     = 1'b1;
    cfg_reset_sampled     = 1'b0;
    cfg_reset_edges       = 0;
    outputs_known         = 1'b0;
    irq_before            = 1'b0;
    section_name          = "";
    foreach (staging_inst[i, j])
      staging_inst[i][j] = "";

    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bench_seed = 32'h2545_F491;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed) && seed != 0)
        bench_seed = seed;
    end
    clear_bench_state();

    // The errors run takes the handover case first, which keeps the list
    // within the twelve runs that sign-off accepts.
    case (test_name)
      "workload", "review", "advance", "backpressure", "skid", "framing", "collisions", "core_reset",
      "cfg_reset", "extremes", "lookup":
        run_sections = '{test_name};
      "errors": begin
        run_sections  = '{"handover", "errors"};
        time_limit_us = 300;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    foreach (run_sections[i])
      run_section(run_sections[i]);
    finish_run();
  end

  // Watchdog on simulated time, for a run whose clock or control thread stops.
  int time_limit_us = 150;

  initial begin
    #1ps;
    for (int i = 0; i < time_limit_us; i++)
      #(1us);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

endmodule
