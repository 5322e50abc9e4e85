// ============================================================================
// iseran_fec_tb.sv : self-checking top-level testbench of iseran_fec
// ============================================================================

module iseran_fec_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0]  OKAY              = 2'b00;
  localparam logic [1:0]  SLVERR            = 2'b10;
  localparam logic [1:0]  DECERR            = 2'b11;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CAPABILITY    = 12'h004;
  localparam logic [11:0] REG_CONTROL       = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_TX_TIMEOUT    = 12'h010;
  localparam logic [11:0] REG_RX_TIMEOUT    = 12'h014;
  localparam logic [11:0] REG_TX_SHADOW     = 12'h020;
  localparam logic [11:0] REG_RX_SHADOW     = 12'h030;
  localparam logic [11:0] REG_TX_COMMITTED  = 12'h040;
  localparam logic [11:0] REG_RX_COMMITTED  = 12'h050;
  localparam logic [11:0] REG_TX_COUNTERS   = 12'h100;
  localparam logic [11:0] REG_RX_COUNTERS   = 12'h140;

  localparam logic [31:0] ID_VALUE          = 32'h4645_4301;
  localparam logic [31:0] CAPABILITY_FIXED  = 32'h002E_4400;
  localparam int          TX_DEFAULT_TIMEOUT = 'h1000;
  localparam int          RX_DEFAULT_TIMEOUT = 'h1200;
  localparam int          TX_QUIET_CYCLES   = 8;
  localparam int          TX_TIMEOUT_PARITY = 3;

  localparam int          TX                = 0;
  localparam int          RX                = 1;

  localparam int          TX_DATA_CODED     = 0;
  localparam int          TX_PARITY_SENT    = 1;
  localparam int          TX_CLOSED_FILLED  = 2;
  localparam int          TX_CLOSED_TIMEOUT = 3;
  localparam int          TX_CLOSED_EVICTED = 4;
  localparam int          TX_UNCODED        = 5;
  localparam int          TX_RESET_DROPPED  = 6;
  localparam int          TX_COUNTERS       = 7;

  localparam int          RX_DATA_FOLDED    = 0;
  localparam int          RX_PARITY_FOLDED  = 1;
  localparam int          RX_DUPLICATE      = 2;
  localparam int          RX_LATE           = 3;
  localparam int          RX_CLOSED_COMPLETE = 4;
  localparam int          RX_CLOSED_TIMEOUT = 5;
  localparam int          RX_CLOSED_EVICTED = 6;
  localparam int          RX_REBUILT        = 7;
  localparam int          RX_UNRECOVERABLE  = 8;
  localparam int          RX_RESET_DROPPED  = 9;
  localparam int          RX_COUNTERS       = 10;

  localparam int          CLOSE_FILLED      = 0;
  localparam int          CLOSE_TIMEOUT     = 1;
  localparam int          CLOSE_EVICTED     = 2;
  localparam int          CLOSE_COMPLETE    = 3;

  localparam int          CLASS_NEW         = 0;
  localparam int          CLASS_OPEN        = 1;
  localparam int          CLASS_DUPLICATE   = 2;
  localparam int          CLASS_LATE        = 3;

  localparam int          FLAG_UNCODED      = 26;
  localparam int          FLAG_CONTINUES    = 28;
  localparam int          FLAG_FIRST        = 29;
  localparam int          FLAG_TABLE        = 30;

  // MAC buffer in front of rx_in and the link rate in beats per 1000 cycles
  localparam int          MAC_BUFFER        = 565;
  localparam int          LINK_RATE         = 977;

  // Events this close to a block's timeout could go either way in the RTL,
  // so the tests keep clear of them and the model reports any that occur.
  localparam int          GUARD             = 8;

  localparam int          LATENCY_LIMIT     = 4;
  localparam int          HISTORY           = 256;

  localparam longint      WATCHDOG_CYCLES   = 60000;
  localparam longint      DRAIN_CYCLES      = 20000;
  localparam logic [31:0] FLUSH_TAG         = 32'h0010_F1F0;

  string tx_counter_name [TX_COUNTERS] = '{"TX_DATA_CODED", "TX_PARITY_SENT", "TX_CLOSED_FILLED",
                                           "TX_CLOSED_TIMEOUT", "TX_CLOSED_EVICTED", "TX_UNCODED",
                                           "TX_RESET_DROPPED"};
  string rx_counter_name [RX_COUNTERS] = '{"RX_DATA_FOLDED", "RX_PARITY_FOLDED", "RX_DUPLICATE",
                                           "RX_LATE", "RX_CLOSED_COMPLETE", "RX_CLOSED_TIMEOUT",
                                           "RX_CLOSED_EVICTED", "RX_REBUILT", "RX_UNRECOVERABLE",
                                           "RX_RESET_DROPPED"};

  typedef logic [111:0] table_t;

  typedef struct packed {
    logic [31:0]   barrier;
    logic [63:0]   mark;
    logic          last;
    logic [31:0]   user;
    logic [31:0]   keep;
    logic [255:0]  data;
  } beat_t;

  // ==========================================================================
  // Fragments, blocks and expectations
  // ==========================================================================

  class Fragment;
    logic [31:0]  tag;
    int           length;
    bit           continues;
    logic [7:0]   data [];

    // A function result passed straight to a constructor arrives as zero in
    // this simulator, so fragments are made by new_fragment() and filled here.
    function void fill(logic [31:0] tag_value, int length_value);
      tag = tag_value;
      length = length_value;
      continues = 1'b0;
      data = new[length];
      foreach (data[i]) data[i] = 8'($urandom);
    endfunction

    function int beats();
      return (length + 31) / 32;
    endfunction

    function logic [31:0] keep(int beat);
      int rest;
      rest = length - 32 * beat;
      if (rest >= 32) return 32'hFFFF_FFFF;
      return (32'h1 << rest) - 32'h1;
    endfunction

    function logic [255:0] beat_data(int beat);
      logic [255:0] value;
      value = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * beat + i < length) value[8*i +: 8] = data[32*beat + i];
      end
      return value;
    endfunction
  endclass

  class SenderBlock;
    int           id;
    int           k;
    int           h;
    int           copy;
    table_t       coefficients;
    Fragment      fragment [16];
  endclass

  class Capture;
    logic [31:0]  tag;
    logic [255:0] beats [$];
  endclass

  class TxBlock;
    int           id;
    int           k;
    int           h;
    int           copy;
    int           seq;
    longint       open_cycle;
    table_t       coefficients;
    Capture       coded [$];
  endclass

  class RxBlock;
    int           id;
    int           k;
    int           h;
    int           copy;
    int           seq;
    int           longest;
    longint       open_cycle;
    table_t       coefficients;
    logic [15:0]  received;
    logic [255:0] s1 [32];
    logic [255:0] s2 [32];

    function new();
      received = '0;
      longest = 0;
      foreach (s1[i]) begin
        s1[i] = '0;
        s2[i] = '0;
      end
    endfunction
  endclass

  class Expected;
    int           id;
    int           index;
    int           group;
    int           group_size;
    logic [31:0]  tag;
    logic [255:0] beats [$];
    longint       close_cycle;
    bit           filled;
    bit           timed_out;
    bit           quiet;
  endclass

  // Fragments that the block may send in any order among those that closed
  // within the tolerance of each other, in cycles
  class ExpectedList;
    Expected      items [$];
    int           tolerance;

    function new(int cycles);
      tolerance = cycles;
    endfunction

    function Expected take(int id, int index, output string problem);
      problem = "";
      for (int i = 0; i < items.size(); i++) begin
        if (items[i].id == id && items[i].index == index) begin
          Expected found;
          found = items[i];
          for (int j = 0; j < i; j++) begin
            if (items[j].id == id || items[j].close_cycle + tolerance < found.close_cycle) begin
              problem = $sformatf("block %04h index %0d came before block %04h index %0d",
                                  id, index, items[j].id, items[j].index);
            end
          end
          items.delete(i);
          return found;
        end
      end
      problem = $sformatf("block %04h index %0d was not expected", id, index);
      return null;
    endfunction
  endclass

  class StreamSource;
    Fragment      queue [$];
    int           gaps [$];
    longint       starts [$];
    Fragment      current;
    bit           is_tx;
    bit           noise;
    int           beat;
    int           pace;
    int           valid_percent;
    int           pace_wait;
    bit           valid;
    logic [255:0] data;
    logic [31:0]  keep;
    logic [31:0]  user;
    bit           last;

    // link mode: a beat every cycle at LINK_RATE into the MAC buffer
    int           link_credit;
    logic [320:0] link_buffer [$];
    int           backlog_max;

    function new(bit tx);
      is_tx = tx;
      noise = 1'b0;
      beat = 0;
      pace = 0;
      pace_wait = 0;
      valid_percent = 100;
      valid = 1'b0;
      data = '0;
      keep = '0;
      user = '0;
      last = 1'b0;
      link_credit = 0;
      backlog_max = 0;
    endfunction

    function void push(Fragment fragment, int gap, longint start = 0);
      queue.push_back(fragment);
      gaps.push_back(gap);
      starts.push_back(start);
    endfunction

    function bit idle();
      return queue.size() == 0 && current == null && !valid && link_buffer.size() == 0;
    endfunction

    // The tag of one beat: flag 29 on the first, flag 28 of tx_in on the
    // last, and noise on the bits that the input ignores
    function logic [31:0] beat_user(bit final_beat);
      logic [31:0] value;
      value = current.tag;
      value[FLAG_FIRST] = (beat == 0);
      value[FLAG_CONTINUES] = is_tx && final_beat && current.continues;
      if (noise) begin
        value[26] = 1'($urandom);
        value[27] = 1'($urandom);
        value[31] = 1'($urandom);
        if (is_tx) begin
          value[FLAG_TABLE] = 1'($urandom);
          if (!final_beat) value[FLAG_CONTINUES] = 1'($urandom);
        end else begin
          value[FLAG_CONTINUES] = 1'($urandom);
          if (beat != 0) value[FLAG_TABLE] = 1'($urandom);
        end
        if (beat != 0 && $urandom_range(7) == 0) value[FLAG_FIRST] = 1'b1;
      end
      return value;
    endfunction

    // Takes the next fragment when its gap and start cycle have passed
    function bit fetch(longint now);
      if (current != null) return 1'b1;
      if (queue.size() == 0) return 1'b0;
      if (gaps[0] > 0) begin
        gaps[0]--;
        return 1'b0;
      end
      if (now < starts[0]) return 1'b0;
      current = queue.pop_front();
      void'(gaps.pop_front());
      void'(starts.pop_front());
      beat = 0;
      return 1'b1;
    endfunction

    // unkept bytes carry noise, which the coding must take as zero
    function void build();
      logic [255:0] garbage;
      for (int i = 0; i < 8; i++) garbage[32*i +: 32] = $urandom;
      keep = current.keep(beat);
      data = current.beat_data(beat);
      for (int i = 0; i < 32; i++) begin
        if (!keep[i]) data[8*i +: 8] = garbage[8*i +: 8];
      end
      last = (beat == current.beats() - 1);
      user = beat_user(last);
    endfunction

    // Called a quarter period after each edge with the handshake of that edge
    function void step(bit fired, longint now);
      if (pace == 3) begin
        link_step(fired, now);
        return;
      end
      if (valid && !fired) return;
      if (valid) begin
        beat++;
        if (beat == current.beats()) begin
          current = null;
        end
        if (pace == 1) pace_wait = $urandom_range(4, 2);
      end
      valid = 1'b0;

      if (!fetch(now)) return;

      if (pace == 1 && pace_wait > 0) begin
        pace_wait--;
        return;
      end
      if (pace == 2 && $urandom_range(99) >= valid_percent) return;

      valid = 1'b1;
      build();
    endfunction

    function void link_step(bit fired, longint now);
      if (valid && fired) void'(link_buffer.pop_front());
      link_credit += LINK_RATE;
      if (link_credit >= 1000) begin
        link_credit -= 1000;
        if (fetch(now)) begin
          build();
          link_buffer.push_back({last, user, keep, data});
          beat++;
          if (beat == current.beats()) current = null;
        end
      end
      if (link_buffer.size() > backlog_max) backlog_max = link_buffer.size();
      valid = link_buffer.size() > 0;
      if (valid) {last, user, keep, data} = link_buffer[0];
    endfunction
  endclass

  function automatic Fragment new_fragment(logic [31:0] tag, int length);
    Fragment fragment;
    fragment = new();
    fragment.fill(tag, length);
    return fragment;
  endfunction

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  real          period_ns = 1.0;
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;

  logic [255:0] tx_in_tdata = '0;
  logic [31:0]  tx_in_tkeep = '0;
  logic [31:0]  tx_in_tuser = '0;
  logic         tx_in_tlast = 1'b0;
  logic         tx_in_tvalid = 1'b0;
  logic         tx_in_tready;

  logic [255:0] tx_out_tdata;
  logic [31:0]  tx_out_tkeep;
  logic [31:0]  tx_out_tuser;
  logic         tx_out_tlast;
  logic         tx_out_tvalid;
  logic         tx_out_tready = 1'b1;

  logic [255:0] rx_in_tdata = '0;
  logic [31:0]  rx_in_tkeep = '0;
  logic [31:0]  rx_in_tuser = '0;
  logic         rx_in_tlast = 1'b0;
  logic         rx_in_tvalid = 1'b0;
  logic         rx_in_tready;

  logic [255:0] rx_out_tdata;
  logic [31:0]  rx_out_tkeep;
  logic [31:0]  rx_out_tuser;
  logic         rx_out_tlast;
  logic         rx_out_tvalid;
  logic         rx_out_tready = 1'b1;

  logic [255:0] rx_rebuild_tdata;
  logic [31:0]  rx_rebuild_tkeep;
  logic [31:0]  rx_rebuild_tuser;
  logic         rx_rebuild_tlast;
  logic         rx_rebuild_tvalid;
  logic         rx_rebuild_tready = 1'b1;

  logic [511:0] host_in_data = '0;
  logic [63:0]  host_in_strb = '0;
  logic         host_in_valid = 1'b0;
  logic [511:0] host_out_data;
  logic [63:0]  host_out_strb;
  logic         host_out_valid;

  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  iseran_fec dut (.*);

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  longint       cycle = 0;
  event         drive_event;
  event         sample_event;
  int           errors = 0;
  longint       core_ready_cycle = -1;
  longint       cfg_ready_cycle = -1;
  bit           core_ready_late = 0;
  bit           verbose = 0;
  bit           prev_core_rst_n = 0;

  StreamSource  tx_source = new(1'b1);
  StreamSource  rx_source = new(1'b0);
  int           ready_percent [3] = '{100, 100, 100};
  bit           tx_in_fire = 0;
  bit           rx_in_fire = 0;

  // output ready counts, for latencies that skip back-pressured cycles
  longint       ready_count [3] = '{default: '0};

  // figures
  bit           figures_enable = 0;
  int           rebuild_lanes = -1;
  longint       tx_latency_max = -1;
  longint       rx_latency_max = -1;
  int           host_latency_min = 1000;
  int           host_latency_max = -1;
  bit           host_used = 0;
  real          rebuild_per_fragment_max = -1.0;
  longint       tx_out_beats = 0;
  longint       tx_out_first = -1;
  longint       tx_out_last = 0;
  longint       rx_in_beats = 0;
  longint       rx_in_first = -1;
  longint       rx_in_last = 0;

  // tx_out beats from the first beat of one fragment to the last of another
  int           rate_start [2] = '{-1, 0};
  int           rate_end [2] = '{-1, 0};
  longint       rate_first = -1;
  longint       rate_last = -1;
  longint       rate_beats = 0;

  // tables as software and the core see them
  table_t       table_shadow [2] = '{default: '0};
  table_t       table_committed [2] = '{default: '0};
  table_t       table_current [2] = '{default: '0};
  longint       timeout_value [2] = '{default: '0};

  // core copies, and the copy that the bench's sending end puts in flag 30
  int           tx_copy = 0;
  table_t       tx_copy_table [2] = '{default: '0};
  table_t       rx_copy_table [2] = '{default: '0};
  int           rx_loaded_copy = 0;
  int           rx_sender_copy = 0;

  // commits whose load has not yet been seen
  int           commit_watch = -1;
  int           commit_target = 0;
  bit           bvalid_seen = 0;
  bit           load_pending [2] = '{default: '0};
  longint       load_from [2] = '{default: '0};
  int           load_target [2] = '{default: 0};
  table_t       load_table_value [2] = '{default: '0};
  bit           tx_load_delayed = 0;
  longint       tx_load_cycle = -1000;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 200) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose) $display("note cycle %0d: %s", cycle, message);
  endfunction

  // Tests that place a beat on the exact cycle of a timeout set exact_timing
  bit           exact_timing = 0;

  function automatic void bench_timing(string message);
    if (!exact_timing) fail({"bench timing too close to a timeout: ", message});
  endfunction

  // ==========================================================================
  // GF(2^8) arithmetic, polynomial 0x11D
  // ==========================================================================

  logic [7:0]   gf_exp [0:509];
  int           gf_log [0:255];

  function automatic logic [7:0] gf_mul_slow(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = shifted[7] ? ({shifted[6:0], 1'b0} ^ 8'h1D) : {shifted[6:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    if (a == 8'h00) return 8'h00;
    return gf_exp[255 - gf_log[a]];
  endfunction

  function automatic logic [255:0] gf_scale(logic [7:0] c, logic [255:0] beat);
    logic [255:0] result;
    for (int i = 0; i < 32; i++) result[8*i +: 8] = gf_mul(c, beat[8*i +: 8]);
    return result;
  endfunction

  function automatic table_t default_table();
    table_t value;
    for (int j = 0; j < 14; j++) value[8*j +: 8] = gf_exp[j];
    return value;
  endfunction

  function automatic logic [7:0] coefficient(table_t value, int index);
    return value[8*index +: 8];
  endfunction

  function automatic void gf_setup();
    logic [7:0] x;
    x = 8'h01;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 255] = x;
      gf_log[x] = i;
      x = gf_mul_slow(x, 8'h02);
    end

    // table arithmetic against shift-and-add
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        if (gf_mul(8'(a), 8'(b)) != gf_mul_slow(8'(a), 8'(b))) begin
          fail($sformatf("GF tables disagree at %02h * %02h", a, b));
          return;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Reference vectors
  // ==========================================================================

  logic [7:0]   vector_data [3][$];
  logic [7:0]   vector_p [$];
  logic [7:0]   vector_q [$];
  bit           vector_loaded = 0;

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic void split_words(string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line[i];
      if (c == " " || c == "\t" || c == "\n" || c == "\r" || c == "," || c == ":") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = $sformatf("%s%c", word, c);
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  // A hex token is one byte, or an even-length run of bytes
  function automatic bit parse_bytes(string word, ref logic [7:0] bytes [$]);
    string text;
    text = word;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) text = text.substr(2, text.len() - 1);
    if (text.len() == 0 || (text.len() > 2 && text.len() % 2 != 0)) return 1'b0;
    if (text.len() <= 2) begin
      int value;
      value = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (hex_digit(text[i]) < 0) return 1'b0;
        value = value * 16 + hex_digit(text[i]);
      end
      bytes.push_back(8'(value));
      return 1'b1;
    end
    for (int i = 0; i < text.len(); i += 2) begin
      if (hex_digit(text[i]) < 0 || hex_digit(text[i + 1]) < 0) return 1'b0;
      bytes.push_back(8'(hex_digit(text[i]) * 16 + hex_digit(text[i + 1])));
    end
    return 1'b1;
  endfunction

  function automatic bit comment_line(string words [$]);
    if (words.size() == 0) return 1'b1;
    return words[0][0] == "#" || (words[0].len() > 1 && words[0].substr(0, 1) == "//");
  endfunction

  function automatic void read_vector_file(string path, int fields, ref logic [7:0] rows [$][$]);
    int     handle;
    int     line_number;
    string  line;
    string  words [$];
    rows.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      logic [7:0] row [$];
      line_number++;
      split_words(line, words);
      if (comment_line(words)) continue;
      if (words.size() != fields) begin
        fail($sformatf("%s line %0d does not parse: %s", path, line_number, line));
        continue;
      end
      foreach (words[i]) begin
        logic [7:0] bytes [$];
        if (!parse_bytes(words[i], bytes) || bytes.size() != 1) begin
          fail($sformatf("%s line %0d does not parse: %s", path, line_number, line));
          break;
        end
        row.push_back(bytes[0]);
      end
      if (row.size() == fields) rows.push_back(row);
    end
    $fclose(handle);
    if (rows.size() == 0) fail($sformatf("vector file %s holds no vectors", path));
  endfunction

  function automatic void check_gf_vectors();
    logic [7:0] rows [$][$];
    int         mismatches;

    read_vector_file("tb/vectors/gf_mul.hex", 3, rows);
    mismatches = 0;
    foreach (rows[i]) begin
      if (gf_mul(rows[i][0], rows[i][1]) != rows[i][2]) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("gf_mul %02h * %02h gives %02h, vector says %02h",
                                            rows[i][0], rows[i][1], gf_mul(rows[i][0], rows[i][1]), rows[i][2]));
      end
    end
    $display("vectors: %0d products checked", rows.size());

    read_vector_file("tb/vectors/gf_inv.hex", 2, rows);
    mismatches = 0;
    foreach (rows[i]) begin
      if (gf_inv(rows[i][0]) != rows[i][1]) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("gf_inv %02h gives %02h, vector says %02h",
                                            rows[i][0], gf_inv(rows[i][0]), rows[i][1]));
      end
    end
    if (rows.size() != 255) fail($sformatf("gf_inv.hex holds %0d inverses, not 255", rows.size()));
    $display("vectors: %0d inverses checked", rows.size());
  endfunction

  // Lines "II LLL BB...": tag index, length in bytes, then the bytes
  function automatic void check_block_vector();
    string      path;
    int         handle;
    int         line_number;
    string      line;
    string      words [$];
    logic [7:0] p [$];
    logic [7:0] q [$];
    bit         seen [16];

    path = "tb/vectors/block_k3.hex";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", path));
      return;
    end
    foreach (seen[i]) seen[i] = 1'b0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      logic [7:0] bytes [$];
      int         index;
      int         length;
      bit         good;
      line_number++;
      split_words(line, words);
      if (comment_line(words)) continue;
      good = words.size() >= 2 && $sscanf(words[0], "%h", index) == 1 && $sscanf(words[1], "%h", length) == 1;
      for (int i = 2; i < words.size() && good; i++) good = parse_bytes(words[i], bytes);
      if (good) good = bytes.size() == length && (index <= 2 || index == 14 || index == 15);
      if (good) good = !seen[index];
      if (!good) begin
        fail($sformatf("%s line %0d does not parse: %s", path, line_number, line));
        continue;
      end
      seen[index] = 1'b1;
      if (index == 14) p = bytes;
      else if (index == 15) q = bytes;
      else vector_data[index] = bytes;
    end
    $fclose(handle);

    if (!seen[0] || !seen[1] || !seen[2] || !seen[14] || !seen[15] || vector_data[0].size() != 40 ||
        vector_data[1].size() != 64 || vector_data[2].size() != 7 || p.size() != 64 || q.size() != 64) begin
      fail($sformatf("%s does not hold fragments of 40, 64 and 7 bytes with P and Q of 64", path));
      return;
    end

    // parity over the padded length, default table
    for (int i = 0; i < 64; i++) begin
      logic [7:0] p_byte;
      logic [7:0] q_byte;
      p_byte = '0;
      q_byte = '0;
      for (int j = 0; j < 3; j++) begin
        if (i < vector_data[j].size()) begin
          p_byte ^= vector_data[j][i];
          q_byte ^= gf_mul(gf_exp[j], vector_data[j][i]);
        end
      end
      if ((i < p.size() ? p[i] : 8'h00) != p_byte || (i < q.size() ? q[i] : 8'h00) != q_byte) begin
        fail($sformatf("block_k3 byte %0d: P %02h Q %02h computed, vector differs", i, p_byte, q_byte));
        return;
      end
    end
    vector_p = p;
    vector_q = q;
    vector_loaded = 1'b1;
    $display("vectors: block_k3 parity checked");
  endfunction

  // ==========================================================================
  // Tags and serial numbers
  // ==========================================================================

  function automatic logic [31:0] make_tag(int id, int index, int count, int rows);
    return {6'b000000, 2'(rows), 4'(count), 4'(index), 16'(id)};
  endfunction

  function automatic bit tag_coded(logic [31:0] tag);
    int rows;
    int count;
    int index;
    rows = tag[25:24];
    count = tag[23:20];
    index = tag[19:16];
    if (rows < 1 || rows > 2 || count < 1 || count > 14) return 1'b0;
    return index < count || index == 14 || (index == 15 && rows == 2);
  endfunction

  function automatic int serial_distance(int newer, int older);
    return (newer - older) & 32'hFFFF;
  endfunction

  function automatic bit is_newer(int id, int reference);
    int distance;
    distance = serial_distance(id, reference);
    return distance >= 1 && distance <= 32767;
  endfunction

  function automatic bit in_window(int id, int high);
    return serial_distance(high, id) <= 63;
  endfunction

  function automatic logic [255:0] keep_mask(logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // ==========================================================================
  // TX model
  // ==========================================================================

  TxBlock       tx_blocks [$];
  longint       tx_closed_at [int];
  int           tx_closed_cause [int];
  bit           tx_high_valid = 0;
  int           tx_high = 0;
  int           tx_seq = 0;
  bit           tx_drop = 0;
  bit           tx_continues = 0;
  longint       tx_last_timeout = -1000;
  int           tx_count [TX_COUNTERS] = '{default: '0};
  beat_t        tx_expect [$];
  ExpectedList  tx_parity = new(GUARD);

  // Parity queued by a fill leaves ahead of every data beat accepted after
  // that fill, because tx_in_tready stays low until the parity run ends.
  int           tx_fill_parity_queued = 0;
  int           tx_fill_parity_sent = 0;

  // Parity of a block that times out with the TX path quiet leaves after a
  // fixed number of tx_out_tready cycles (datasheet 4.4)
  longint       tx_accept_last = -1000;
  bit           tx_out_busy_parity = 0;
  int           tx_timeout_quiet = 0;

  bit           tx_capturing = 0;
  Capture       tx_capture;
  TxBlock       tx_capture_block;
  bit           tx_capture_uncoded = 0;
  longint       tx_capture_cycle = 0;

  function automatic TxBlock tx_find(int id);
    foreach (tx_blocks[i]) begin
      if (tx_blocks[i].id == id) return tx_blocks[i];
    end
    return null;
  endfunction

  function automatic void tx_close(TxBlock block, int cause);
    Expected p;
    Expected q;
    int      longest;

    foreach (tx_blocks[i]) begin
      if (tx_blocks[i] == block) begin
        tx_blocks.delete(i);
        break;
      end
    end
    tx_closed_at[block.id] = cycle;
    tx_closed_cause[block.id] = cause;
    note($sformatf("TX block %04h closes (cause %0d) with %0d coded", block.id, cause, block.coded.size()));
    if (cause == CLOSE_FILLED) tx_count[TX_CLOSED_FILLED]++;
    if (cause == CLOSE_TIMEOUT) tx_count[TX_CLOSED_TIMEOUT]++;
    if (cause == CLOSE_EVICTED) tx_count[TX_CLOSED_EVICTED]++;

    longest = 0;
    foreach (block.coded[i]) begin
      if (block.coded[i].beats.size() > longest) longest = block.coded[i].beats.size();
    end
    p = new();
    q = new();
    for (int b = 0; b < longest; b++) begin
      p.beats.push_back('0);
      q.beats.push_back('0);
    end
    foreach (block.coded[i]) begin
      logic [7:0] c;
      c = coefficient(block.coefficients, int'(block.coded[i].tag[19:16]));
      for (int b = 0; b < block.coded[i].beats.size(); b++) begin
        p.beats[b] ^= block.coded[i].beats[b];
        q.beats[b] ^= gf_scale(c, block.coded[i].beats[b]);
      end
    end

    p.id = block.id;
    p.index = 14;
    p.close_cycle = cycle;
    p.tag = {1'b0, 1'(block.copy), 2'b00, cause != CLOSE_FILLED, 1'b0, 2'(block.h), 4'(block.coded.size()), 4'd14,
             16'(block.id)};
    p.filled = cause == CLOSE_FILLED;
    p.timed_out = cause == CLOSE_TIMEOUT;
    p.quiet = tx_parity.items.size() == 0 && !tx_out_busy_parity && tx_expect.size() == 0 &&
              cycle - tx_accept_last > TX_QUIET_CYCLES;
    tx_parity.items.push_back(p);
    tx_count[TX_PARITY_SENT]++;
    if (block.h == 2) begin
      q.id = block.id;
      q.index = 15;
      q.close_cycle = cycle;
      q.tag = p.tag;
      q.tag[19:16] = 4'd15;
      q.filled = p.filled;
      tx_parity.items.push_back(q);
      tx_count[TX_PARITY_SENT]++;
    end
    if (cause == CLOSE_FILLED) tx_fill_parity_queued += block.h;
  endfunction

  function automatic void tx_tick();
    if (timeout_value[TX] == 0) return;
    for (int i = 0; i < tx_blocks.size(); i++) begin
      if (cycle - tx_blocks[i].open_cycle >= timeout_value[TX]) begin
        if (tx_capturing && tx_capture_block == tx_blocks[i]) bench_timing("TX block timed out mid-fragment");
        tx_last_timeout = cycle;
        tx_close(tx_blocks[i], CLOSE_TIMEOUT);
        i--;
      end
    end
  endfunction

  function automatic bit tx_near_timeout(TxBlock block);
    if (timeout_value[TX] == 0) return 1'b0;
    return block.open_cycle + timeout_value[TX] - cycle <= GUARD;
  endfunction

  // Classification on the first beat of a data fragment
  function automatic void tx_classify(logic [31:0] tag);
    int     id;
    int     index;
    TxBlock block;

    id = tag[15:0];
    index = tag[19:16];
    tx_capture_block = null;
    tx_capture_uncoded = 1'b0;
    if (!tag_coded(tag)) return;

    if (!tx_high_valid) begin
      tx_high = id;
      tx_high_valid = 1'b1;
    end

    // Index 0 after a tlast beat with flag 28 is never coded. It opens
    // nothing, so H stays, also for an ID newer than H.
    if (tx_continues && index == 0) begin
      note($sformatf("TX fragment %08h after flag 28: uncoded", tag));
      tx_capture_uncoded = 1'b1;
      tx_count[TX_UNCODED]++;
      return;
    end

    block = tx_find(id);
    if (index >= 14) begin
      tx_capture_uncoded = 1'b1;
    end else if (block != null) begin
      if (tx_near_timeout(block)) bench_timing($sformatf("TX block %04h", id));
      tx_capture_block = block;
    end else if (is_newer(id, tx_high) || (in_window(id, tx_high) && !tx_closed_at.exists(id))) begin
      if (index != 0) begin
        tx_capture_uncoded = 1'b1;
      end else begin
        if (tx_blocks.size() == 4) begin
          foreach (tx_blocks[i]) begin
            if (tx_near_timeout(tx_blocks[i])) bench_timing($sformatf("TX eviction by %04h", id));
          end
          tx_close(tx_blocks[0], CLOSE_EVICTED);
        end else if (tx_blocks.size() == 3 && cycle - tx_last_timeout <= GUARD) begin
          bench_timing($sformatf("TX open of %04h", id));
        end
        block = new();
        block.id = id;
        block.k = tag[23:20];
        block.h = tag[25:24];
        if (tx_load_delayed && cycle - tx_load_cycle <= 3)
          bench_timing($sformatf("TX block %04h opened next to a table load", id));
        block.seq = tx_seq++;
        block.open_cycle = cycle;
        block.copy = tx_copy;
        block.coefficients = table_current[TX];
        tx_blocks.push_back(block);
        if (is_newer(id, tx_high)) tx_high = id;
        tx_capture_block = block;
      end
    end else begin
      if (tx_closed_at.exists(id) && tx_closed_cause[id] == CLOSE_TIMEOUT && cycle - tx_closed_at[id] <= GUARD)
        bench_timing($sformatf("TX fragment of %04h just after its timeout", id));
      tx_capture_uncoded = 1'b1;
    end

    note($sformatf("TX fragment %08h: %s", tag, tx_capture_block != null ? "coded" : "uncoded"));
    if (tx_capture_block != null) begin
      tx_capture_block.coded.push_back(tx_capture);
      tx_count[TX_DATA_CODED]++;
    end
    if (tx_capture_uncoded) tx_count[TX_UNCODED]++;
  endfunction

  // With four blocks open the block may classify a waiting first beat before
  // accepting it and send the evicted block's parity ahead of it, so the model
  // evicts as soon as such a beat is offered.
  function automatic void tx_offered_beat();
    int id;
    if (!tx_in_tvalid || tx_capturing || tx_drop || tx_continues || !tx_high_valid || tx_blocks.size() < 4) return;
    if (!tag_coded(tx_in_tuser) || tx_in_tuser[19:16] != 4'd0) return;
    id = tx_in_tuser[15:0];
    if (tx_find(id) != null) return;
    if (is_newer(id, tx_high) || (in_window(id, tx_high) && !tx_closed_at.exists(id))) begin
      foreach (tx_blocks[i]) begin
        if (tx_near_timeout(tx_blocks[i])) bench_timing($sformatf("TX eviction by %04h", id));
      end
      tx_close(tx_blocks[0], CLOSE_EVICTED);
    end
  endfunction

  // After a core reset, beats up to the first one with flag 29 are dropped
  function automatic void tx_input_beat();
    logic [255:0] masked;
    beat_t        expect_beat;
    bit           first;

    // a beat accepted in the expiry cycle makes the path not quiet
    tx_accept_last = cycle;
    foreach (tx_parity.items[i]) begin
      if (tx_parity.items[i].close_cycle == cycle) tx_parity.items[i].quiet = 1'b0;
    end
    if (tx_drop && !tx_in_tuser[FLAG_FIRST]) begin
      tx_count[TX_RESET_DROPPED]++;
      return;
    end
    tx_drop = 1'b0;

    first = !tx_capturing;
    if (first) begin
      tx_capturing = 1'b1;
      tx_capture = new();
      tx_capture.tag = tx_in_tuser;
      tx_capture_cycle = cycle;
      tx_classify(tx_in_tuser);
    end

    masked = tx_in_tdata & keep_mask(tx_in_tkeep);
    tx_capture.beats.push_back(masked);
    expect_beat.barrier = tx_fill_parity_queued;
    expect_beat.mark = ready_count[0];
    expect_beat.last = tx_in_tlast;
    expect_beat.keep = tx_in_tkeep;
    expect_beat.data = masked;
    expect_beat.user = {6'b000000, tx_capture.tag[25:0]};
    expect_beat.user[FLAG_FIRST] = first;
    if (tx_capture_uncoded) begin
      expect_beat.user[FLAG_UNCODED] = 1'b1;
      expect_beat.user[25:24] = 2'b00;
    end
    if (tx_capture_block != null) begin
      expect_beat.user[FLAG_TABLE] = 1'(tx_capture_block.copy);
      if (tx_near_timeout(tx_capture_block)) bench_timing($sformatf("TX block %04h beat", tx_capture_block.id));
    end
    tx_expect.push_back(expect_beat);

    if (tx_in_tlast) begin
      tx_capturing = 1'b0;
      tx_continues = tx_in_tuser[FLAG_CONTINUES];
      if (tx_capture_block != null) begin
        if (int'(tx_capture.tag[19:16]) == tx_capture_block.k - 1) tx_close(tx_capture_block, CLOSE_FILLED);
      end
    end
  endfunction

  // ==========================================================================
  // RX model
  // ==========================================================================

  RxBlock       rx_blocks [$];
  longint       rx_closed_at [int];
  int           rx_closed_cause [int];
  bit           rx_high_valid = 0;
  int           rx_high = 0;
  int           rx_seq = 0;
  bit           rx_drop = 0;
  int           rx_group = 0;
  longint       rx_last_timeout = -1000;
  int           rx_count [RX_COUNTERS] = '{default: '0};
  beat_t        rx_expect [$];
  // Decodes of blocks that closed in different cycles leave in close order
  ExpectedList  rx_rebuild = new(0);

  // block evicted by a first beat, which holds rx_in until its rebuild
  int           rx_hold_id = -1;
  longint       rx_hold_cycle = 0;
  SenderBlock   rx_sender [int];

  bit           rx_capturing = 0;
  RxBlock       rx_capture_block;
  logic [31:0]  rx_capture_tag = '0;
  int           rx_capture_beat = 0;
  longint       rx_capture_cycle = 0;
  int           rx_capture_class = 0;
  bit           rx_capture_passthrough = 0;
  bit           rx_capture_parity = 0;

  function automatic RxBlock rx_find(int id);
    foreach (rx_blocks[i]) begin
      if (rx_blocks[i].id == id) return rx_blocks[i];
    end
    return null;
  endfunction

  function automatic bit rx_near_timeout(RxBlock block);
    if (timeout_value[RX] == 0) return 1'b0;
    return block.open_cycle + timeout_value[RX] - cycle <= GUARD;
  endfunction

  function automatic void rx_decode(RxBlock block);
    int         missing [$];
    logic [7:0] a [2];
    logic [7:0] b [2];
    bit         recoverable;

    for (int j = 0; j < block.k; j++) begin
      if (!block.received[j]) missing.push_back(j);
    end
    if (missing.size() == 0) return;

    recoverable = 1'b0;
    if (missing.size() == 1) begin
      logic [7:0] cx;
      cx = coefficient(block.coefficients, missing[0]);
      if (block.received[14]) begin
        a[0] = 8'h01;
        b[0] = 8'h00;
        recoverable = 1'b1;
      end else if (block.received[15] && cx != 8'h00) begin
        a[0] = 8'h00;
        b[0] = gf_inv(cx);
        recoverable = 1'b1;
      end
    end else if (missing.size() == 2) begin
      logic [7:0] cx;
      logic [7:0] cy;
      cx = coefficient(block.coefficients, missing[0]);
      cy = coefficient(block.coefficients, missing[1]);
      if (block.received[14] && block.received[15] && cx != 8'h00 && cy != 8'h00 && cx != cy) begin
        b[0] = gf_inv(cx ^ cy);
        b[1] = b[0];
        a[0] = gf_mul(cy, b[0]);
        a[1] = 8'h01 ^ a[0];
        recoverable = 1'b1;
      end
    end

    if (!recoverable) begin
      rx_count[RX_UNRECOVERABLE]++;
      return;
    end

    rx_group++;
    foreach (missing[m]) begin
      Expected rebuilt;
      rebuilt = new();
      rebuilt.id = block.id;
      rebuilt.index = missing[m];
      rebuilt.group = rx_group;
      rebuilt.group_size = missing.size();
      rebuilt.close_cycle = cycle;
      rebuilt.tag = {6'b000000, 2'(block.h), 4'(block.k), 4'(missing[m]), 16'(block.id)};
      for (int beat = 0; beat < block.longest; beat++)
        rebuilt.beats.push_back(gf_scale(a[m], block.s1[beat]) ^ gf_scale(b[m], block.s2[beat]));
      rx_rebuild.items.push_back(rebuilt);
      rx_count[RX_REBUILT]++;

      // the solution must give back what was sent
      if (rx_sender.exists(block.id)) begin
        Fragment original;
        original = rx_sender[block.id].fragment[missing[m]];
        for (int beat = 0; beat < block.longest; beat++) begin
          if (original.beat_data(beat) != rebuilt.beats[beat]) begin
            fail($sformatf("bench model: block %04h index %0d solves to other bytes than were sent",
                           block.id, missing[m]));
            break;
          end
        end
      end
    end
  endfunction

  function automatic void rx_close(RxBlock block, int cause);
    foreach (rx_blocks[i]) begin
      if (rx_blocks[i] == block) begin
        rx_blocks.delete(i);
        break;
      end
    end
    rx_closed_at[block.id] = cycle;
    rx_closed_cause[block.id] = cause;
    note($sformatf("RX block %04h closes (cause %0d), received %04h of k %0d", block.id, cause, block.received, block.k));
    if (cause == CLOSE_COMPLETE) rx_count[RX_CLOSED_COMPLETE]++;
    if (cause == CLOSE_TIMEOUT) rx_count[RX_CLOSED_TIMEOUT]++;
    if (cause == CLOSE_EVICTED) rx_count[RX_CLOSED_EVICTED]++;
    if (cause != CLOSE_COMPLETE) rx_decode(block);
  endfunction

  function automatic void rx_tick();
    if (timeout_value[RX] == 0) return;
    for (int i = 0; i < rx_blocks.size(); i++) begin
      if (cycle - rx_blocks[i].open_cycle >= timeout_value[RX]) begin
        if (rx_capturing && rx_capture_block == rx_blocks[i]) bench_timing("RX block timed out mid-fragment");
        rx_last_timeout = cycle;
        rx_close(rx_blocks[i], CLOSE_TIMEOUT);
        i--;
      end
    end
  endfunction

  function automatic int rx_missing(RxBlock block);
    int missing;
    missing = 0;
    for (int j = 0; j < block.k; j++) begin
      if (!block.received[j]) missing++;
    end
    return missing;
  endfunction

  // Eviction takes the oldest block that can be solved now, then the oldest
  // with every parity row, then the oldest with any, then the oldest
  function automatic RxBlock rx_evict_choice();
    foreach (rx_blocks[i]) begin
      if (rx_missing(rx_blocks[i]) <= int'(rx_blocks[i].received[14]) + int'(rx_blocks[i].received[15]))
        return rx_blocks[i];
    end
    foreach (rx_blocks[i]) begin
      if (rx_blocks[i].received[14] && (rx_blocks[i].received[15] || rx_blocks[i].h != 2)) return rx_blocks[i];
    end
    foreach (rx_blocks[i]) begin
      if (rx_blocks[i].received[14] || rx_blocks[i].received[15]) return rx_blocks[i];
    end
    return rx_blocks[0];
  endfunction

  function automatic void rx_classify(logic [31:0] tag);
    int     id;
    int     index;
    RxBlock block;

    id = tag[15:0];
    index = tag[19:16];
    rx_capture_block = null;
    rx_capture_class = CLASS_NEW;
    rx_capture_passthrough = !tag_coded(tag);
    rx_capture_parity = !rx_capture_passthrough && index >= 14;
    if (rx_capture_passthrough) return;
    if (!rx_high_valid) begin
      rx_high = id;
      rx_high_valid = 1'b1;
    end

    block = rx_find(id);
    if (block != null && !rx_capture_parity && index >= block.k) begin
      if (rx_near_timeout(block)) bench_timing($sformatf("RX block %04h", id));
      rx_capture_class = CLASS_LATE;
      rx_count[RX_LATE]++;
      return;
    end else if (block != null) begin
      if (rx_near_timeout(block)) bench_timing($sformatf("RX block %04h", id));
      if (block.received[index]) begin
        rx_capture_class = CLASS_DUPLICATE;
        rx_count[RX_DUPLICATE]++;
        return;
      end
      rx_capture_class = CLASS_OPEN;
    end else if (is_newer(id, rx_high) || (in_window(id, rx_high) && !rx_closed_at.exists(id))) begin
      rx_capture_class = CLASS_NEW;
      if (rx_blocks.size() == 4) begin
        RxBlock evicted;
        int     rebuilt_before;
        foreach (rx_blocks[i]) begin
          if (rx_near_timeout(rx_blocks[i])) bench_timing($sformatf("RX eviction by %04h", id));
        end
        evicted = rx_evict_choice();
        rebuilt_before = rx_rebuild.items.size();
        rx_close(evicted, CLOSE_EVICTED);
        // Judged only where the pass reads beyond its first output beat
        if (rx_rebuild.items.size() > rebuilt_before && evicted.longest >= 4) begin
          rx_hold_id = evicted.id;
          rx_hold_cycle = cycle;
        end
      end else if (rx_blocks.size() == 3 && cycle - rx_last_timeout <= GUARD) begin
        bench_timing($sformatf("RX open of %04h", id));
      end
      block = new();
      block.id = id;
      block.k = tag[23:20];
      block.h = tag[25:24];
      block.seq = rx_seq++;
      block.open_cycle = cycle;
      block.copy = tag[FLAG_TABLE];
      block.coefficients = rx_copy_table[block.copy];
      rx_blocks.push_back(block);
      if (is_newer(id, rx_high)) rx_high = id;
    end else begin
      if (rx_closed_at.exists(id) && rx_closed_cause[id] == CLOSE_TIMEOUT && cycle - rx_closed_at[id] <= GUARD)
        bench_timing($sformatf("RX fragment of %04h just after its timeout", id));
      rx_capture_class = CLASS_LATE;
      rx_count[RX_LATE]++;
      return;
    end

    block.received[index] = 1'b1;
    if (rx_capture_parity) begin
      rx_count[RX_PARITY_FOLDED]++;
      if (int'(tag[23:20]) < block.k) block.k = tag[23:20];
    end else begin
      rx_count[RX_DATA_FOLDED]++;
    end
    rx_capture_block = block;
  endfunction

  function automatic void rx_input_beat();
    logic [255:0] masked;
    beat_t        expect_beat;
    bit           first;

    if (figures_enable) begin
      if (rx_in_first < 0) rx_in_first = cycle;
      rx_in_last = cycle;
      rx_in_beats++;
    end
    if (rx_drop && !rx_in_tuser[FLAG_FIRST]) begin
      rx_count[RX_RESET_DROPPED]++;
      return;
    end
    rx_drop = 1'b0;

    first = !rx_capturing;
    if (first) begin
      rx_capturing = 1'b1;
      rx_capture_tag = rx_in_tuser;
      rx_capture_beat = 0;
      rx_capture_cycle = cycle;
      rx_capture_block = null;
      rx_capture_class = CLASS_NEW;
      rx_capture_passthrough = 1'b0;
      rx_capture_parity = 1'b0;
      rx_classify(rx_in_tuser);
      note($sformatf("RX fragment %08h: class %0d%s", rx_in_tuser, rx_capture_class,
                     rx_capture_passthrough ? " passthrough" : ""));
    end

    masked = rx_in_tdata & keep_mask(rx_in_tkeep);
    if (!rx_capture_parity) begin
      expect_beat.barrier = '0;
      expect_beat.mark = ready_count[1];
      expect_beat.last = rx_in_tlast;
      expect_beat.keep = rx_in_tkeep;
      expect_beat.data = masked;
      expect_beat.user = {3'b000, rx_capture_passthrough, 2'(rx_capture_class), rx_capture_tag[25:0]};
      expect_beat.user[FLAG_FIRST] = first;
      rx_expect.push_back(expect_beat);
    end
    if (rx_capture_block != null) begin
      int index;
      index = rx_capture_tag[19:16];
      if (rx_near_timeout(rx_capture_block)) bench_timing($sformatf("RX block %04h beat", rx_capture_block.id));
      if (rx_capture_beat < 32) begin
        if (index == 14) begin
          rx_capture_block.s1[rx_capture_beat] ^= masked;
        end else if (index == 15) begin
          rx_capture_block.s2[rx_capture_beat] ^= masked;
        end else begin
          rx_capture_block.s1[rx_capture_beat] ^= masked;
          rx_capture_block.s2[rx_capture_beat] ^= gf_scale(coefficient(rx_capture_block.coefficients, index), masked);
        end
        if (rx_capture_beat + 1 > rx_capture_block.longest) rx_capture_block.longest = rx_capture_beat + 1;
      end
    end
    rx_capture_beat++;

    if (rx_in_tlast) begin
      rx_capturing = 1'b0;
      if (rx_capture_block != null) begin
        bit complete;
        complete = 1'b1;
        for (int j = 0; j < rx_capture_block.k; j++) begin
          if (!rx_capture_block.received[j]) complete = 1'b0;
        end
        if (complete) rx_close(rx_capture_block, CLOSE_COMPLETE);
      end
    end
  endfunction

  // ==========================================================================
  // Resets as the model sees them
  // ==========================================================================

  bit           out_busy [3] = '{default: '0};
  int           out_beat [3] = '{default: '0};
  logic [31:0]  out_user [3] = '{default: '0};

  // outputs cut short by a core reset, and first beats seen after a cut
  bit           out_cut [3] = '{default: '0};
  int           out_cut_count [3] = '{default: 0};
  int           out_cut_flagged [3] = '{default: 0};

  function automatic void model_core_reset();
    tx_blocks.delete();
    tx_closed_at.delete();
    tx_closed_cause.delete();
    tx_high_valid = 1'b0;
    tx_capturing = 1'b0;
    tx_drop = 1'b1;
    tx_continues = 1'b0;
    tx_out_busy_parity = 1'b0;
    tx_expect.delete();
    tx_parity.items.delete();
    tx_fill_parity_queued = 0;
    tx_fill_parity_sent = 0;
    foreach (tx_count[i]) tx_count[i] = 0;

    rx_blocks.delete();
    rx_closed_at.delete();
    rx_closed_cause.delete();
    rx_high_valid = 1'b0;
    rx_capturing = 1'b0;
    rx_drop = 1'b1;
    rx_expect.delete();
    rx_rebuild.items.delete();
    rx_hold_id = -1;
    foreach (rx_count[i]) rx_count[i] = 0;

    // The copies, the TX current copy and the RX copy last loaded stay. A
    // pending load takes place during the reset, since no block uses a copy.
    if (load_pending[TX]) tx_load();
    if (load_pending[RX]) rx_load();
    foreach (out_busy[i]) out_busy[i] = 1'b0;
  endfunction

  function automatic void model_cfg_reset();
    foreach (table_shadow[i]) begin
      table_shadow[i] = default_table();
      table_committed[i] = default_table();
    end
    timeout_value[TX] = TX_DEFAULT_TIMEOUT;
    timeout_value[RX] = RX_DEFAULT_TIMEOUT;
    load_pending = '{default: '0};
  endfunction

  // Both domains in reset at once bring back the committed table in every
  // copy, TX copy 0 current and no pending load
  function automatic void model_initialize_copies();
    tx_copy = 0;
    tx_copy_table = '{table_committed[TX], table_committed[TX]};
    rx_copy_table = '{table_committed[RX], table_committed[RX]};
    rx_loaded_copy = 0;
    table_current[TX] = table_committed[TX];
    table_current[RX] = table_committed[RX];
    load_pending = '{default: '0};
  endfunction

  // STATUS bits 5 and 4 as the model holds them
  function automatic logic [31:0] status_copies();
    return {26'd0, 1'(rx_loaded_copy), 1'(tx_copy), 4'd0};
  endfunction

  // A commit answered OKAY starts a load from the edge after its response
  function automatic void watch_commit();
    if (axil_bvalid !== 1'b1) begin
      bvalid_seen = 1'b0;
      return;
    end
    if (bvalid_seen) return;
    bvalid_seen = 1'b1;
    if (commit_watch < 0 || axil_bresp !== OKAY) return;
    load_pending[commit_watch] = 1'b1;
    load_from[commit_watch] = cycle + 1;
    load_target[commit_watch] = commit_target;
    load_table_value[commit_watch] = table_shadow[commit_watch];
    if (commit_watch == TX) tx_load_delayed = 1'b0;
  endfunction

  function automatic void tx_load();
    tx_copy = 1 - tx_copy;
    tx_copy_table[tx_copy] = load_table_value[TX];
    table_current[TX] = load_table_value[TX];
    load_pending[TX] = 1'b0;
    tx_load_cycle = cycle;
    note($sformatf("TX copy %0d loaded and current", tx_copy));
  endfunction

  // The sending end moves to the loaded RX copy once the load is seen
  function automatic void rx_load();
    rx_copy_table[load_target[RX]] = load_table_value[RX];
    rx_loaded_copy = load_target[RX];
    rx_sender_copy = load_target[RX];
    table_current[RX] = load_table_value[RX];
    load_pending[RX] = 1'b0;
  endfunction

  // The TX load waits while an open block uses the copy that is not current.
  // Blocks that open right next to a delayed load could take either copy.
  function automatic void tx_load_step();
    if (!load_pending[TX] || cycle < load_from[TX]) return;
    foreach (tx_blocks[i]) begin
      if (tx_blocks[i].copy != tx_copy) begin
        tx_load_delayed = 1'b1;
        return;
      end
    end
    if (tx_load_delayed) begin
      foreach (tx_blocks[i]) begin
        if (cycle - tx_blocks[i].open_cycle <= 3) bench_timing($sformatf("TX block %04h opened next to a table load", tx_blocks[i].id));
      end
    end
    tx_load();
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit           out_prev_valid [3] = '{default: '0};
  bit           out_prev_ready [3] = '{default: '0};
  logic [255:0] out_prev_data [3] = '{default: '0};
  logic [31:0]  out_prev_keep [3] = '{default: '0};
  logic [31:0]  out_prev_user [3] = '{default: '0};
  logic         out_prev_last [3] = '{default: '0};
  string        out_name [3] = '{"tx_out", "rx_out", "rx_rebuild"};

  function automatic void check_protocol(int s, logic valid, logic ready, logic [255:0] data,
                                         logic [31:0] keep, logic [31:0] user, logic last);
    bit settled;
    settled = core_rst_n && prev_core_rst_n;
    if (settled && out_prev_valid[s] && !out_prev_ready[s]) begin
      if (valid !== 1'b1) fail($sformatf("%s dropped tvalid before its beat was accepted", out_name[s]));
      else if (data !== out_prev_data[s] || keep !== out_prev_keep[s] || user !== out_prev_user[s] || last !== out_prev_last[s])
        fail($sformatf("%s changed its beat before it was accepted", out_name[s]));
    end
    if (valid === 1'b1) begin
      bit contiguous;
      contiguous = 1'b1;
      for (int i = 1; i < 32; i++) begin
        if (keep[i] && !keep[i - 1]) contiguous = 1'b0;
      end
      if ($isunknown({keep, user, last})) fail($sformatf("%s beat has unknown control bits", out_name[s]));
      else if (!last && keep !== 32'hFFFF_FFFF) fail($sformatf("%s tkeep %08h on a beat before the last", out_name[s], keep));
      else if (keep[0] !== 1'b1 || !contiguous) fail($sformatf("%s tkeep %08h is not contiguous from bit 0", out_name[s], keep));
    end
    out_prev_valid[s] = (valid === 1'b1);
    out_prev_ready[s] = ready;
    out_prev_data[s] = data;
    out_prev_keep[s] = keep;
    out_prev_user[s] = user;
    out_prev_last[s] = last;
  endfunction

  // Fragment framing of the three outputs, true on a first beat. Flag 29
  // marks exactly the first beats, and the rest of the tag stays.
  function automatic bit frame_beat(int s, logic [31:0] user, logic last);
    bit first;
    first = !out_busy[s];
    if (user[FLAG_FIRST] !== first)
      fail($sformatf("%s flag 29 is %b on %s beat (tuser %08h)", out_name[s], user[FLAG_FIRST],
                     first ? "a first" : "a later", user));
    if (first) begin
      out_busy[s] = 1'b1;
      out_beat[s] = 0;
      out_user[s] = user;
      if (out_cut[s]) begin
        out_cut[s] = 1'b0;
        if (user[FLAG_FIRST] === 1'b1) out_cut_flagged[s]++;
      end
    end else if ((user ^ out_user[s]) & ~(32'h1 << FLAG_FIRST)) begin
      fail($sformatf("%s tuser changed inside a fragment: %08h then %08h", out_name[s], out_user[s], user));
    end
    out_beat[s]++;
    if (out_beat[s] > 32) fail($sformatf("%s fragment longer than 32 beats", out_name[s]));
    if (last) out_busy[s] = 1'b0;
    return first;
  endfunction

  function automatic bit beat_matches(beat_t expected, logic [255:0] data, logic [31:0] keep,
                                      logic [31:0] user, logic last);
    return expected.keep == keep && expected.user == user && expected.last == last &&
           expected.data == (data & keep_mask(keep));
  endfunction

  function automatic void compare_data_beat(int s, ref beat_t queue [$], logic [255:0] data, logic [31:0] keep,
                                            logic [31:0] user, logic last, ref longint latency_max);
    beat_t expected;
    if (queue.size() == 0) begin
      fail($sformatf("%s sent a data beat that was never accepted: tuser %08h", out_name[s], user));
      return;
    end
    expected = queue.pop_front();
    if (s == 0 && int'(expected.barrier) > tx_fill_parity_sent)
      fail($sformatf("tx_out data beat (tuser %08h) ahead of the parity of a block filled before it was accepted", user));
    if (!beat_matches(expected, data, keep, user, last)) begin
      if (expected.user != user)
        fail($sformatf("%s tuser %08h, expected %08h", out_name[s], user, expected.user));
      else if (expected.keep != keep || expected.last != last)
        fail($sformatf("%s tkeep %08h tlast %0d, expected %08h %0d (tuser %08h)", out_name[s], keep, last,
                       expected.keep, expected.last, user));
      else
        fail($sformatf("%s data differs (tuser %08h): %064h, expected %064h", out_name[s], user,
                       data & keep_mask(keep), expected.data));
    end
    if (longint'(ready_count[s] - expected.mark) > latency_max)
      latency_max = ready_count[s] - expected.mark;
    if (ready_count[s] - expected.mark > LATENCY_LIMIT)
      fail($sformatf("%s beat (tuser %08h) left %0d ready cycles after it was accepted", out_name[s], user,
                     ready_count[s] - expected.mark));
  endfunction

  Expected      tx_out_parity;
  bit           tx_out_is_parity = 0;
  Expected      rebuild_current;
  longint       rebuild_group_start [int];
  int           rebuild_group_done [int];

  function automatic void check_fragment_beat(int s, Expected expected, logic [255:0] data,
                                              logic [31:0] keep, logic [31:0] user, logic last);
    int beat;
    beat = out_beat[s] - 1;
    if (expected == null) return;
    if (beat >= expected.beats.size()) begin
      fail($sformatf("%s block %04h index %0d longer than %0d beats", out_name[s], expected.id,
                     expected.index, expected.beats.size()));
      return;
    end
    if (user !== (expected.tag | (32'(beat == 0) << FLAG_FIRST)))
      fail($sformatf("%s tuser %08h, expected %08h", out_name[s], user,
                     expected.tag | (32'(beat == 0) << FLAG_FIRST)));
    if (keep !== 32'hFFFF_FFFF)
      fail($sformatf("%s block %04h index %0d tkeep %08h, expected all ones", out_name[s], expected.id,
                     expected.index, keep));
    if (last !== (beat == expected.beats.size() - 1))
      fail($sformatf("%s block %04h index %0d tlast on beat %0d of %0d", out_name[s], expected.id,
                     expected.index, beat, expected.beats.size()));
    if (data !== expected.beats[beat])
      fail($sformatf("%s block %04h index %0d beat %0d: %064h, expected %064h", out_name[s], expected.id,
                     expected.index, beat, data, expected.beats[beat]));
  endfunction

  // P of a block that timed out on a quiet TX path is offered on tx_out
  // TX_TIMEOUT_PARITY cycles after the expiry and held until taken
  function automatic void check_timeout_parity(Expected parity);
    longint offered;
    offered = parity.close_cycle + TX_TIMEOUT_PARITY;
    tx_timeout_quiet++;
    if (cycle < offered) begin
      fail($sformatf("parity of block %04h, timed out in cycle %0d, on tx_out in cycle %0d, expected from %0d",
                     parity.id, parity.close_cycle, cycle, offered));
      return;
    end
    for (longint c = offered; c < cycle && seen_since(c); c++) begin
      if (tx_out_ready_seen[slot_of(c)]) begin
        fail($sformatf("parity of block %04h, timed out in cycle %0d, not on tx_out in cycle %0d with tready high",
                       parity.id, parity.close_cycle, c));
        return;
      end
    end
  endfunction

  function automatic void tx_output_beat();
    bit first;
    if (figures_enable) begin
      if (tx_out_first < 0) tx_out_first = cycle;
      tx_out_last = cycle;
      tx_out_beats++;
    end
    first = frame_beat(0, tx_out_tuser, tx_out_tlast);
    if (rate_start[0] >= 0) begin
      if (first && rate_first < 0 && tx_out_tuser[15:0] == 16'(rate_start[0]) && tx_out_tuser[19:16] == 4'(rate_start[1]))
        rate_first = cycle;
      if (rate_first >= 0 && rate_last < 0) begin
        rate_beats++;
        if (tx_out_tlast && tx_out_tuser[15:0] == 16'(rate_end[0]) && tx_out_tuser[19:16] == 4'(rate_end[1]))
          rate_last = cycle;
      end
    end
    if (first) begin
      tx_out_is_parity = tx_out_tuser[19:16] >= 4'd14 && tag_coded(tx_out_tuser);
      tx_out_parity = null;
      if (tx_out_is_parity) begin
        string problem;
        tx_out_parity = tx_parity.take(int'(tx_out_tuser[15:0]), int'(tx_out_tuser[19:16]), problem);
        if (problem != "") fail({"tx_out parity: ", problem});
      end
    end
    if (first && tx_out_is_parity && tx_out_parity != null && tx_out_parity.timed_out && tx_out_parity.quiet)
      check_timeout_parity(tx_out_parity);
    if (tx_out_is_parity) tx_out_busy_parity = !tx_out_tlast;
    if (tx_out_is_parity) begin
      check_fragment_beat(0, tx_out_parity, tx_out_tdata, tx_out_tkeep, tx_out_tuser, tx_out_tlast);
      if (tx_out_tlast && tx_out_parity != null && tx_out_parity.filled) tx_fill_parity_sent++;
    end else compare_data_beat(0, tx_expect, tx_out_tdata, tx_out_tkeep, tx_out_tuser, tx_out_tlast, tx_latency_max);
    if (loopback || far_capture) loop_beat(first);
  endfunction

  // ==========================================================================
  // Loopback from tx_out to rx_in
  // ==========================================================================

  // tx_out fragments go back into rx_in as sent, less the fragments that
  // loop_lost names for their block. Parity of a block in loop_parity_delay
  // reaches rx_in that many cycles after it left.
  bit           loopback = 0;
  logic [15:0]  loop_lost [int];
  int           loop_parity_delay [int];
  bit           loop_copy_seen [2] = '{default: '0};
  Fragment      loop_fragment;

  // The far end of the link as a receiver: every tx_out fragment by block
  // and index
  bit           far_capture = 0;
  Fragment      far_fragment [int];

  function automatic void loop_beat(bit first);
    int kept;
    int id;
    int index;
    if (first) begin
      loop_fragment = new();
      loop_fragment.tag = tx_out_tuser & ~(32'h1 << FLAG_FIRST);
      loop_fragment.length = 0;
      loop_fragment.continues = 1'b0;
    end
    kept = $countones(tx_out_tkeep);
    loop_fragment.data = new[loop_fragment.length + kept](loop_fragment.data);
    for (int i = 0; i < kept; i++) loop_fragment.data[loop_fragment.length + i] = tx_out_tdata[8*i +: 8];
    loop_fragment.length += kept;
    if (!tx_out_tlast) return;

    id = loop_fragment.tag[15:0];
    index = loop_fragment.tag[19:16];
    if (far_capture) far_fragment[16 * id + index] = loop_fragment;
    if (!loopback) return;
    if (tag_coded(loop_fragment.tag) && index < 14) loop_copy_seen[loop_fragment.tag[FLAG_TABLE]] = 1'b1;
    if (loop_lost.exists(id) && loop_lost[id][index]) return;
    if (index >= 14 && loop_parity_delay.exists(id)) rx_source.push(loop_fragment, 0, cycle + loop_parity_delay[id]);
    else rx_source.push(loop_fragment, 0);
  endfunction

  // rx_out class of the last fragment of each block and index
  int           rx_out_class [int];

  // Rebuilt fragments by block and index, and the cycle of their first beat
  Capture       rebuilt_fragment [int];
  longint       rebuilt_cycle [int];
  Capture       rebuilt_current;

  function automatic void rebuild_output_beat();
    bit first;
    first = frame_beat(2, rx_rebuild_tuser, rx_rebuild_tlast);
    if (first) begin
      string problem;
      rebuild_current = rx_rebuild.take(int'(rx_rebuild_tuser[15:0]), int'(rx_rebuild_tuser[19:16]), problem);
      if (problem != "") fail({"rx_rebuild: ", problem});
      if (rebuild_current != null) begin
        if (!rebuild_group_start.exists(rebuild_current.group)) rebuild_group_start[rebuild_current.group] = ready_count[2];
      end
      rebuilt_current = new();
      rebuilt_current.tag = rx_rebuild_tuser;
      rebuilt_fragment[16 * int'(rx_rebuild_tuser[15:0]) + int'(rx_rebuild_tuser[19:16])] = rebuilt_current;
      rebuilt_cycle[16 * int'(rx_rebuild_tuser[15:0]) + int'(rx_rebuild_tuser[19:16])] = cycle;
    end
    rebuilt_current.beats.push_back(rx_rebuild_tdata);
    check_fragment_beat(2, rebuild_current, rx_rebuild_tdata, rx_rebuild_tkeep, rx_rebuild_tuser, rx_rebuild_tlast);

    // cycles from the first to the last rebuilt beat of a block
    if (rx_rebuild_tlast && rebuild_current != null) begin
      int group;
      group = rebuild_current.group;
      rebuild_group_done[group] = rebuild_group_done.exists(group) ? rebuild_group_done[group] + 1 : 1;
      if (rebuild_group_done[group] == rebuild_current.group_size) begin
        real per_fragment;
        per_fragment = real'(ready_count[2] - rebuild_group_start[group] + 1) / real'(rebuild_current.group_size);
        if (per_fragment > rebuild_per_fragment_max) rebuild_per_fragment_max = per_fragment;
      end
    end
  endfunction

  // ==========================================================================
  // Handshake timing
  // ==========================================================================

  bit           tx_ready_seen [HISTORY] = '{default: '0};
  bit           tx_out_ready_seen [HISTORY] = '{default: '0};
  int           tx_open_seen [HISTORY] = '{default: 0};
  bit           rx_accept_seen [HISTORY] = '{default: '0};
  longint       parity_first = -1;
  longint       parity_last = -1;
  int           in_beats [2] = '{default: 0};
  bit           idle_due [2] = '{default: '0};
  longint       rebuild_first = -1;
  bit           rebuild_stalled = 0;

  function automatic int slot_of(longint at);
    return int'(at % HISTORY);
  endfunction

  function automatic bit seen_since(longint at);
    return at > cycle - HISTORY && at > core_ready_cycle + 4;
  endfunction

  // Each domain's readies stay low until its synchronizer releases
  function automatic void check_release();
    if (core_rst_n && cycle < core_ready_cycle) begin
      if (tx_in_tready !== 1'b0 || rx_in_tready !== 1'b0)
        fail($sformatf("stream tready %b %b before the core reset ended", tx_in_tready, rx_in_tready));
      if (tx_out_tvalid !== 1'b0 || rx_out_tvalid !== 1'b0 || rx_rebuild_tvalid !== 1'b0)
        fail("stream tvalid high before the core reset ended");
    end
    if (cfg_rst_n && cycle < cfg_ready_cycle) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready %b%b%b before the cfg reset ended", axil_awready, axil_wready, axil_arready));
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) fail("AXI4-Lite response before the cfg reset ended");
    end
  endfunction

  // One idle input cycle after a fragment with an odd beat count. The tail
  // dropped after a core reset is not a whole fragment and is not judged.
  function automatic void check_odd_idle(int s, bit valid, logic ready, bit fire, bit last, bit dropping);
    if (!core_rst_n) begin
      in_beats[s] = 0;
      idle_due[s] = 1'b0;
      return;
    end
    if (idle_due[s] && valid && ready === 1'b1)
      fail($sformatf("%s took a beat in the cycle after a fragment with an odd beat count", s == TX ? "tx_in" : "rx_in"));
    idle_due[s] = 1'b0;
    if (fire && dropping) begin
      in_beats[s] = 0;
    end else if (fire) begin
      in_beats[s]++;
      if (last) begin
        idle_due[s] = in_beats[s] % 2 == 1;
        in_beats[s] = 0;
      end
    end
  endfunction

  // The drop after a core reset takes a beat in every cycle
  function automatic void check_drop_ready(int s, bit dropping, logic ready);
    if (!core_rst_n || cycle < core_ready_cycle || !dropping) return;
    if (ready !== 1'b1) fail($sformatf("%s tready low while it drops beats after a core reset", s == TX ? "tx_in" : "rx_in"));
  endfunction

  // tvalid and tlast of the outputs are known from the first edge of a core
  // reset on, and tlast stays 0 until the first beat after the release
  bit           out_quiet [3] = '{default: '0};
  bit           reset_edge_seen = 0;

  function automatic void check_output_controls();
    logic valid [3];
    logic last [3];
    valid = '{tx_out_tvalid, rx_out_tvalid, rx_rebuild_tvalid};
    last = '{tx_out_tlast, rx_out_tlast, rx_rebuild_tlast};
    if (!core_rst_n && !prev_core_rst_n) begin
      reset_edge_seen = 1'b1;
      out_quiet = '{default: 1'b1};
    end
    if (!reset_edge_seen) return;
    for (int s = 0; s < 3; s++) begin
      if ($isunknown({valid[s], last[s]})) begin
        fail($sformatf("%s tvalid %b tlast %b unknown after a core reset", out_name[s], valid[s], last[s]));
      end else if (out_quiet[s]) begin
        if (core_rst_n && valid[s] === 1'b1) out_quiet[s] = 1'b0;
        else if (last[s] !== 1'b0) fail($sformatf("%s_tlast high before the first beat after a core reset", out_name[s]));
      end
    end
  endfunction

  // tx_in_tready is low while parity is sent and rises two cycles before the
  // last parity beat of a run. Runs with tx_out held back are not judged.
  function automatic void check_parity_run(bit parity_now);
    bit steady;
    tx_ready_seen[slot_of(cycle)] = tx_in_tready === 1'b1;
    tx_out_ready_seen[slot_of(cycle)] = tx_out_tready;
    if (!core_rst_n) begin
      parity_first = -1;
      return;
    end
    if (parity_now) begin
      if (parity_first < 0) parity_first = cycle;
      parity_last = cycle;
      return;
    end
    if (parity_first < 0) return;

    steady = seen_since(parity_first - 3);
    for (longint c = parity_first - 3; c <= cycle && steady; c++) begin
      if (!tx_out_ready_seen[slot_of(c)]) steady = 1'b0;
    end
    if (steady) begin
      for (longint c = parity_first; c <= parity_last - 3; c++) begin
        if (tx_ready_seen[slot_of(c)])
          fail($sformatf("tx_in_tready high in cycle %0d while parity was sent from %0d to %0d", c, parity_first,
                         parity_last));
      end
      if (tx_open_seen[slot_of(parity_last - 2)] < 4 && !tx_ready_seen[slot_of(parity_last - 2)])
        fail($sformatf("tx_in_tready low two cycles before the last parity beat in cycle %0d", parity_last));
    end
    parity_first = -1;
  endfunction

  // rx_in takes no beat while a rebuild pass reads, judged on rebuilt
  // fragments that rx_rebuild_tready never held back
  function automatic void check_rebuild_pass(bit beat_now, logic [31:0] user, bit last);
    rx_accept_seen[slot_of(cycle)] = rx_in_fire;
    if (!core_rst_n) begin
      rebuild_first = -1;
      return;
    end
    if (rebuild_first >= 0 && !rx_rebuild_tready) rebuild_stalled = 1'b1;
    if (!beat_now) return;
    if (rebuild_first < 0) begin
      rebuild_first = cycle;
      rebuild_stalled = 1'b0;
    end
    if (!last) return;

    if (!rebuild_stalled && seen_since(rebuild_first)) begin
      for (longint c = rebuild_first; c < cycle; c++) begin
        if (rx_accept_seen[slot_of(c)])
          fail($sformatf("rx_in took a beat in cycle %0d while block %04h index %0d was rebuilt", c, user[15:0],
                         user[19:16]));
      end
    end
    rebuild_first = -1;
  endfunction

  // After a first beat that evicts a block with a loss, rx_in takes nothing
  // until that block's rebuilt fragments start to leave.
  function automatic void check_held_beat();
    if (rx_hold_id < 0) return;
    if (!core_rst_n) begin
      rx_hold_id = -1;
      return;
    end
    if (rx_rebuild_tvalid === 1'b1 && int'(rx_rebuild_tuser[15:0]) == rx_hold_id) begin
      rx_hold_id = -1;
      return;
    end
    if (rx_in_fire && cycle > rx_hold_cycle) begin
      fail($sformatf("rx_in took a beat %0d cycles after a first beat evicted block %04h, before its rebuild",
                     cycle - rx_hold_cycle, rx_hold_id));
      rx_hold_id = -1;
    end
  endfunction

  // ==========================================================================
  // Host-write bus
  // ==========================================================================

  bit           host_enable = 0;
  int           host_percent = 100;
  int           host_quiet = 0;
  bit           host_history_valid [8] = '{default: '0};
  logic [511:0] host_history_data [8] = '{default: '0};
  logic [63:0]  host_history_strb [8] = '{default: '0};

  function automatic void host_drive();
    if (host_quiet > 0) host_quiet--;
    host_in_valid = 1'b0;
    if (!host_enable || !core_rst_n || host_quiet > 0) return;
    if ($urandom_range(99) >= host_percent) return;
    host_in_valid = 1'b1;
    for (int i = 0; i < 16; i++) host_in_data[32*i +: 32] = $urandom;
    host_in_strb = {$urandom, $urandom};
  endfunction

  function automatic void host_check();
    int now;
    int past;
    now = int'(cycle % 8);
    past = int'((cycle + 6) % 8);
    if (!core_rst_n) begin
      if (host_out_valid !== 1'b0) fail("host_out_valid high during a core reset");
    end else if (host_out_valid !== host_history_valid[past]) begin
      fail($sformatf("host_out_valid %b, host_in_valid two cycles before was %b", host_out_valid,
                     host_history_valid[past]));
    end else if (host_out_valid && (host_out_data !== host_history_data[past] || host_out_strb !== host_history_strb[past])) begin
      fail("host_out data or strobes differ from host_in two cycles before");
    end

    if (core_rst_n && host_out_valid === 1'b1) begin
      for (int delay = 1; delay < 8; delay++) begin
        int slot;
        slot = int'((cycle + 8 - delay) % 8);
        if (host_history_valid[slot] && host_history_data[slot] === host_out_data && host_history_strb[slot] === host_out_strb) begin
          if (delay < host_latency_min) host_latency_min = delay;
          if (delay > host_latency_max) host_latency_max = delay;
          break;
        end
      end
    end

    host_history_valid[now] = host_in_valid;
    host_history_data[now] = host_in_data;
    host_history_strb[now] = host_in_strb;
  endfunction

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  bit           axil_write_pending = 0;
  bit           axil_read_pending = 0;
  int           axil_ready_percent = 100;
  bit           axil_prev_bvalid = 0;
  bit           axil_prev_bready = 0;
  logic [1:0]   axil_prev_bresp = '0;
  bit           axil_prev_rvalid = 0;
  bit           axil_prev_rready = 0;
  logic [1:0]   axil_prev_rresp = '0;
  logic [31:0]  axil_prev_rdata = '0;

  function automatic void axil_monitor();
    if (!cfg_rst_n) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
        fail("AXI4-Lite ready high during a cfg reset");
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
        fail("AXI4-Lite response during a cfg reset");
      axil_prev_bvalid = 1'b0;
      axil_prev_rvalid = 1'b0;
      return;
    end
    if (axil_bvalid === 1'b1 && !axil_write_pending) fail("AXI4-Lite write response without a write");
    if (axil_rvalid === 1'b1 && !axil_read_pending) fail("AXI4-Lite read response without a read");
    if (axil_prev_bvalid && !axil_prev_bready && (axil_bvalid !== 1'b1 || axil_bresp !== axil_prev_bresp))
      fail("AXI4-Lite write response changed before it was accepted");
    if (axil_prev_rvalid && !axil_prev_rready &&
        (axil_rvalid !== 1'b1 || axil_rresp !== axil_prev_rresp || axil_rdata !== axil_prev_rdata))
      fail("AXI4-Lite read response changed before it was accepted");
    axil_prev_bvalid = (axil_bvalid === 1'b1);
    axil_prev_bready = axil_bready;
    axil_prev_bresp = axil_bresp;
    axil_prev_rvalid = (axil_rvalid === 1'b1);
    axil_prev_rready = axil_rready;
    axil_prev_rresp = axil_rresp;
    axil_prev_rdata = axil_rdata;
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // What the tests drive on the register port and the resets. The cycle loop
  // applies it after each event, because Verilator does not update the
  // logic behind a port that a class task writes.
  logic [11:0]  next_axil_awaddr = '0;
  logic         next_axil_awvalid = 1'b0;
  logic [31:0]  next_axil_wdata = '0;
  logic [3:0]   next_axil_wstrb = '0;
  logic         next_axil_wvalid = 1'b0;
  logic         next_axil_bready = 1'b0;
  logic [11:0]  next_axil_araddr = '0;
  logic         next_axil_arvalid = 1'b0;
  logic         next_axil_rready = 1'b0;
  logic         next_core_rst_n = 1'b1;
  logic         next_cfg_rst_n = 1'b1;

  function automatic void apply_next();
    axil_awaddr = next_axil_awaddr;
    axil_awvalid = next_axil_awvalid;
    axil_wdata = next_axil_wdata;
    axil_wstrb = next_axil_wstrb;
    axil_wvalid = next_axil_wvalid;
    axil_bready = next_axil_bready;
    axil_araddr = next_axil_araddr;
    axil_arvalid = next_axil_arvalid;
    axil_rready = next_axil_rready;
    core_rst_n = next_core_rst_n;
    cfg_rst_n = next_cfg_rst_n;
  endfunction

  function automatic void drive_cycle();
    tx_source.step(tx_in_fire, cycle);
    tx_in_tvalid = tx_source.valid;
    tx_in_tdata = tx_source.data;
    tx_in_tkeep = tx_source.keep;
    tx_in_tuser = tx_source.user;
    tx_in_tlast = tx_source.last;

    rx_source.step(rx_in_fire, cycle);
    rx_in_tvalid = rx_source.valid;
    rx_in_tdata = rx_source.data;
    rx_in_tkeep = rx_source.keep;
    rx_in_tuser = rx_source.user;
    rx_in_tlast = rx_source.last;

    tx_out_tready = $urandom_range(99) < ready_percent[0];
    rx_out_tready = $urandom_range(99) < ready_percent[1];
    rx_rebuild_tready = $urandom_range(99) < ready_percent[2];
    host_drive();
  endfunction

  function automatic void sample_cycle();
    tx_in_fire = tx_in_tvalid && tx_in_tready === 1'b1;
    rx_in_fire = rx_in_tvalid && rx_in_tready === 1'b1;

    if (!core_rst_n) begin
      if (tx_in_tready !== 1'b0 || rx_in_tready !== 1'b0) fail("stream tready high during a core reset");
      if (tx_out_tvalid !== 1'b0 || rx_out_tvalid !== 1'b0 || rx_rebuild_tvalid !== 1'b0)
        fail("stream tvalid high during a core reset");
      tx_in_fire = 1'b0;
      rx_in_fire = 1'b0;
    end

    if (tx_out_tready) ready_count[0]++;
    if (rx_out_tready) ready_count[1]++;
    if (rx_rebuild_tready) ready_count[2]++;

    if (cycle == core_ready_cycle && (tx_in_tready !== 1'b1 || rx_in_tready !== 1'b1)) begin
      fail($sformatf("stream tready %b %b in the first cycle after the core reset ends", tx_in_tready, rx_in_tready));
      core_ready_late = 1'b1;
    end else if (core_ready_late && core_rst_n && tx_in_tready === 1'b1 && rx_in_tready === 1'b1) begin
      $display("stream tready both high %0d cycles after the first cycle", cycle - core_ready_cycle);
      core_ready_late = 1'b0;
    end
    if ((cycle == cfg_ready_cycle || cycle == cfg_ready_cycle + 1) &&
        (axil_awready !== 1'b1 || axil_wready !== 1'b1 || axil_arready !== 1'b1))
      fail($sformatf("AXI4-Lite ready %b%b%b in the first cfg_clk cycle after the cfg reset ends", axil_awready,
                     axil_wready, axil_arready));
    check_release();
    check_odd_idle(TX, tx_in_tvalid, tx_in_tready, tx_in_fire, tx_in_tlast, tx_drop && !tx_in_tuser[FLAG_FIRST]);
    check_odd_idle(RX, rx_in_tvalid, rx_in_tready, rx_in_fire, rx_in_tlast, rx_drop && !rx_in_tuser[FLAG_FIRST]);
    check_drop_ready(TX, tx_in_tvalid && tx_drop && !tx_in_tuser[FLAG_FIRST], tx_in_tready);
    check_drop_ready(RX, rx_in_tvalid && rx_drop && !rx_in_tuser[FLAG_FIRST], rx_in_tready);
    check_output_controls();
    watch_commit();
    watch_link();
    tx_open_seen[slot_of(cycle)] = tx_blocks.size();

    if (core_rst_n) begin
      tx_tick();
      rx_tick();
    end
    tx_load_step();
    if (!core_rst_n && !cfg_rst_n) model_initialize_copies();
    if (core_rst_n) tx_offered_beat();
    if (tx_in_fire) tx_input_beat();
    check_held_beat();
    if (rx_in_fire) rx_input_beat();

    check_protocol(0, tx_out_tvalid, tx_out_tready, tx_out_tdata, tx_out_tkeep, tx_out_tuser, tx_out_tlast);
    check_protocol(1, rx_out_tvalid, rx_out_tready, rx_out_tdata, rx_out_tkeep, rx_out_tuser, rx_out_tlast);
    check_protocol(2, rx_rebuild_tvalid, rx_rebuild_tready, rx_rebuild_tdata, rx_rebuild_tkeep,
                   rx_rebuild_tuser, rx_rebuild_tlast);
    if (core_rst_n) begin
      if (tx_out_tvalid === 1'b1 && tx_out_tready) tx_output_beat();
      if (rx_out_tvalid === 1'b1 && rx_out_tready) begin
        if (frame_beat(1, rx_out_tuser, rx_out_tlast))
          rx_out_class[16 * int'(rx_out_tuser[15:0]) + int'(rx_out_tuser[19:16])] = rx_out_tuser[27:26];
        compare_data_beat(1, rx_expect, rx_out_tdata, rx_out_tkeep, rx_out_tuser, rx_out_tlast, rx_latency_max);
      end
      if (rx_rebuild_tvalid === 1'b1 && rx_rebuild_tready) rebuild_output_beat();
    end
    check_parity_run(core_rst_n && tx_out_tvalid === 1'b1 && tx_out_tready && tx_out_is_parity);
    check_rebuild_pass(core_rst_n && rx_rebuild_tvalid === 1'b1 && rx_rebuild_tready, rx_rebuild_tuser,
                       rx_rebuild_tlast === 1'b1);

    host_check();
    if (cfg_clk === 1'b0) axil_monitor();
    prev_core_rst_n = core_rst_n;
  endfunction

  // Both resets fall before the first clock edge, so that the synchronizers'
  // asynchronous clear acts even from a random start
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  initial begin
    bit phase;
    phase = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      phase = !phase;
      cfg_clk = phase;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;
      #(period_ns * 0.25);
      drive_cycle();
      -> drive_event;
      #(period_ns * 0.05);
      apply_next();
      #(period_ns * 0.55);
      sample_cycle();
      -> sample_event;
      #(period_ns * 0.05);
      apply_next();
    end
  end

  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    #(period * WATCHDOG_CYCLES);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
    $finish;
  end

  // Long stalls of the link, for the record
  int           link_stall = 0;

  function automatic void watch_link();
    if (rx_source.pace != 3) return;
    if (rx_in_tvalid && rx_in_tready !== 1'b1) begin
      link_stall++;
      return;
    end
    if (link_stall >= 64)
      $display("rx_in held for %0d cycles up to cycle %0d, %0d beats waiting", link_stall, cycle,
               rx_source.link_buffer.size());
    link_stall = 0;
  endfunction

  // Tests are class tasks, which Verilator never inlines. A module task is
  // inlined into the initial block that calls it, and the tests together
  // then make one coroutine that is very slow to compile.
  class Scenario;

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    static task automatic wait_cycles(int count);
      repeat (count) @(drive_event);
    endtask

    static task automatic wait_cfg_drive();
      do @(drive_event); while (cfg_clk !== 1'b1);
    endtask

    static task automatic wait_cfg_sample();
      do @(sample_event); while (cfg_clk !== 1'b0);
    endtask

    // order 0 sends address and data together, 1 address first, 2 data first
    static task automatic axil_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              output logic [1:0] response, input int order = 0, input bit immediate = 1'b0);
      bit address_done;
      bit data_done;
      bit response_done;
      int delay;
      int waited;

      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      delay = (order == 0) ? 0 : 3;
      waited = 0;
      response = 2'bxx;
      if (!immediate) wait_cfg_drive();
      if (order != 2) begin
        next_axil_awaddr = address;
        next_axil_awvalid = 1'b1;
      end
      if (order != 1) begin
        next_axil_wdata = value;
        next_axil_wstrb = strobe;
        next_axil_wvalid = 1'b1;
      end

      while (!response_done) begin
        wait_cfg_sample();
        if (next_axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
        if (next_axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
        if (axil_bvalid === 1'b1 && next_axil_bready) begin
          response = axil_bresp;
          response_done = 1'b1;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI4-Lite write to %03h never completed", address));
          next_axil_awvalid = 1'b0;
          next_axil_wvalid = 1'b0;
          next_axil_bready = 1'b0;
          axil_write_pending = 1'b0;
          return;
        end

        wait_cfg_drive();
        if (address_done) next_axil_awvalid = 1'b0;
        if (data_done) next_axil_wvalid = 1'b0;
        if (delay > 0) begin
          delay--;
        end else begin
          if (!address_done && !next_axil_awvalid) begin
            next_axil_awaddr = address;
            next_axil_awvalid = 1'b1;
          end
          if (!data_done && !next_axil_wvalid) begin
            next_axil_wdata = value;
            next_axil_wstrb = strobe;
            next_axil_wvalid = 1'b1;
          end
        end
        axil_write_pending = address_done && data_done && !response_done;
        next_axil_bready = axil_write_pending && $urandom_range(99) < axil_ready_percent;
      end
      next_axil_bready = 1'b0;
    endtask

    static task automatic axil_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                             input bit immediate = 1'b0);
      bit address_done;
      bit response_done;
      int waited;

      address_done = 1'b0;
      response_done = 1'b0;
      waited = 0;
      value = 'x;
      response = 2'bxx;
      if (!immediate) wait_cfg_drive();
      next_axil_araddr = address;
      next_axil_arvalid = 1'b1;

      while (!response_done) begin
        wait_cfg_sample();
        if (next_axil_arvalid && axil_arready === 1'b1) address_done = 1'b1;
        if (axil_rvalid === 1'b1 && next_axil_rready) begin
          value = axil_rdata;
          response = axil_rresp;
          response_done = 1'b1;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI4-Lite read of %03h never completed", address));
          next_axil_arvalid = 1'b0;
          next_axil_rready = 1'b0;
          axil_read_pending = 1'b0;
          return;
        end

        wait_cfg_drive();
        if (address_done) next_axil_arvalid = 1'b0;
        axil_read_pending = address_done && !response_done;
        next_axil_rready = axil_read_pending && $urandom_range(99) < axil_ready_percent;
      end
      next_axil_rready = 1'b0;
    endtask

    static task automatic check_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY,
                              input bit immediate = 1'b0);
      logic [31:0] value;
      logic [1:0]  response;
      axil_read(address, value, response, immediate);
      if (response !== expected_response)
        fail($sformatf("read of %03h gave response %0d, expected %0d", address, response, expected_response));
      else if (value !== expected)
        fail($sformatf("read of %03h gave %08h, expected %08h", address, value, expected));
    endtask

    static task automatic check_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF,
                               logic [1:0] expected_response = OKAY, int order = 0, bit immediate = 1'b0);
      logic [1:0] response;
      axil_write(address, value, strobe, response, order, immediate);
      if (response !== expected_response)
        fail($sformatf("write of %08h to %03h gave response %0d, expected %0d", value, address, response,
                       expected_response));
    endtask

    static task automatic read_value(logic [11:0] address, output logic [31:0] value);
      logic [1:0] response;
      axil_read(address, value, response);
      if (response !== OKAY) fail($sformatf("read of %03h gave response %0d", address, response));
    endtask

    // ========================================================================
    // Configuration helpers
    // ========================================================================

    static task automatic set_timeout(int direction, int value);
      check_write(direction == TX ? REG_TX_TIMEOUT : REG_RX_TIMEOUT, 32'(value));
      timeout_value[direction] = value;
    endtask

    static task automatic write_table(int direction, table_t value, logic [1:0] expected_response = OKAY);
      logic [11:0] base;
      base = direction == TX ? REG_TX_SHADOW : REG_RX_SHADOW;
      for (int w = 0; w < 4; w++)
        check_write(base + 12'(4 * w), w == 3 ? {16'h0000, value[96 +: 16]} : value[32*w +: 32], 4'hF, expected_response);
      if (expected_response == OKAY) table_shadow[direction] = value;
    endtask

    static task automatic check_table(logic [11:0] base, table_t value);
      for (int w = 0; w < 4; w++) check_read(base + 12'(4 * w), w == 3 ? {16'h0000, value[96 +: 16]} : value[32*w +: 32]);
    endtask

    // The model loads TX copies on its own. An RX load is taken when busy
    // reads 0, and the sending end then moves to the loaded copy.
    static task automatic wait_commit(int direction);
      logic [31:0] status;
      for (int poll = 0; poll < 100; poll++) begin
        read_value(REG_STATUS, status);
        if (!status[direction]) begin
          if (direction == TX) begin
            if (load_pending[TX]) fail("TX table load done while an open block still used the target copy");
            if (status[4] !== 1'(tx_copy)) fail($sformatf("STATUS %08h, TX current copy should be %0d", status, tx_copy));
          end else if (load_pending[RX]) begin
            foreach (rx_blocks[i]) begin
              if (rx_blocks[i].copy == load_target[RX])
                fail($sformatf("RX table load done while block %04h still used copy %0d", rx_blocks[i].id,
                               load_target[RX]));
            end
            rx_load();
          end
          if (direction == RX && status[5] !== 1'(rx_loaded_copy))
            fail($sformatf("STATUS %08h, RX copy last loaded should be %0d", status, rx_loaded_copy));
          return;
        end
      end
      fail($sformatf("%s commit still busy after 100 reads of STATUS", direction == TX ? "TX" : "RX"));
    endtask

    // TX loads the copy that is not current. RX loads the copy that the
    // sending end does not use, which it takes once the load is done.
    static task automatic commit(int direction, bit wait_done = 1'b1, logic [1:0] expected_response = OKAY);
      logic [31:0] value;
      commit_target = direction == TX ? 1 - tx_copy : 1 - rx_sender_copy;
      value = direction == TX ? 32'h1 : 32'h2 | (32'(commit_target) << 2);
      commit_watch = direction;
      check_write(REG_CONTROL, value, 4'hF, expected_response);
      commit_watch = -1;
      if (expected_response == OKAY) table_committed[direction] = table_shadow[direction];
      if (wait_done) wait_commit(direction);
    endtask

    static task automatic load_table(int direction, table_t value);
      write_table(direction, value);
      commit(direction);
    endtask

    static function automatic table_t random_table();
      table_t value;
      for (int j = 0; j < 14; j++) begin
        // distinct and nonzero, so every loss pattern stays solvable
        bit unique_value;
        do begin
          value[8*j +: 8] = 8'($urandom_range(255, 1));
          unique_value = 1'b1;
          for (int i = 0; i < j; i++) begin
            if (value[8*i +: 8] == value[8*j +: 8]) unique_value = 1'b0;
          end
        end while (!unique_value);
      end
      return value;
    endfunction

    // ========================================================================
    // Traffic helpers
    // ========================================================================

    static function automatic void tx_send(int id, int index, int count, int rows, int length, int gap = 0);
      Fragment fragment;
      fragment = new_fragment(make_tag(id, index, count, rows), length);
      tx_source.push(fragment, gap);
    endfunction

    static function automatic void tx_block(int id, int k, int h, int lengths [$], int gap = 0);
      for (int j = 0; j < k; j++) tx_send(id, j, k, h, lengths[j % lengths.size()], j == 0 ? gap : 0);
    endfunction

    // The sender's side of an RX block, with P and Q over its first coded fragments
    static function automatic SenderBlock make_block(int id, int k, int h, int lengths [$], table_t coefficients,
                                              int coded = 0);
      SenderBlock block;
      int         longest;
      int         count;

      block = new();
      block.id = id;
      block.k = k;
      block.h = h;
      block.coefficients = coefficients;
      block.copy = rx_sender_copy;
      if (coefficients != rx_copy_table[rx_sender_copy])
        fail($sformatf("bench: block %04h is coded with a table that RX copy %0d does not hold", id, rx_sender_copy));
      count = coded == 0 ? k : coded;
      longest = 0;
      for (int j = 0; j < k; j++) begin
        block.fragment[j] = new_fragment(make_tag(id, j, k, h), lengths[j % lengths.size()]);
        if (j < count && block.fragment[j].beats() > longest) longest = block.fragment[j].beats();
      end
      block.fragment[14] = new_fragment(make_tag(id, 14, count, h), 32 * longest);
      block.fragment[15] = new_fragment(make_tag(id, 15, count, h), 32 * longest);
      for (int i = 0; i < 32 * longest; i++) begin
        block.fragment[14].data[i] = 8'h00;
        block.fragment[15].data[i] = 8'h00;
      end
      for (int j = 0; j < count; j++) begin
        for (int i = 0; i < block.fragment[j].length; i++) begin
          block.fragment[14].data[i] ^= block.fragment[j].data[i];
          block.fragment[15].data[i] ^= gf_mul(coefficient(coefficients, j), block.fragment[j].data[i]);
        end
      end
      foreach (block.fragment[j]) begin
        if (block.fragment[j] != null) block.fragment[j].tag[FLAG_TABLE] = 1'(block.copy);
      end
      rx_sender[id] = block;
      return block;
    endfunction

    static function automatic void rx_send(SenderBlock block, int index, int gap = 0);
      rx_source.push(block.fragment[index], gap);
    endfunction

    // Data in index order with P after the first half and Q before the last
    static function automatic void rx_send_block(SenderBlock block, logic [15:0] lost = '0);
      for (int j = 0; j < block.k; j++) begin
        if (j == block.k / 2 && !lost[14]) rx_send(block, 14);
        if (j == block.k - 1 && block.h == 2 && !lost[15]) rx_send(block, 15);
        if (!lost[j]) rx_send(block, j);
      end
    endfunction

    // A rebuilt fragment must give back the bytes that were sent, zero-padded,
    // and leave on rx_rebuild by the deadline when one is given
    static function automatic void check_rebuilt(string name, Fragment sent, longint deadline = -1);
      int     id;
      int     index;
      int     key;
      Capture rebuilt;

      id = sent.tag[15:0];
      index = sent.tag[19:16];
      key = 16 * id + index;
      if (!rebuilt_fragment.exists(key)) begin
        fail($sformatf("%s: block %04h index %0d was never rebuilt", name, id, index));
        return;
      end
      rebuilt = rebuilt_fragment[key];
      if (rebuilt.beats.size() < sent.beats()) begin
        fail($sformatf("%s: block %04h index %0d rebuilt with %0d beats, %0d were sent", name, id, index,
                       rebuilt.beats.size(), sent.beats()));
        return;
      end
      foreach (rebuilt.beats[b]) begin
        if (rebuilt.beats[b] !== (b < sent.beats() ? sent.beat_data(b) : 256'h0)) begin
          fail($sformatf("%s: block %04h index %0d rebuilt with other bytes than were sent, from beat %0d", name, id,
                         index, b));
          return;
        end
      end
      if (deadline >= 0 && rebuilt_cycle[key] > deadline)
        fail($sformatf("%s: block %04h index %0d rebuilt in cycle %0d, expected by cycle %0d", name, id, index,
                       rebuilt_cycle[key], deadline));
    endfunction

    // The far end receives a block of this end's tx_out without data
    // fragment x and P, and solves x from Q with its RX copy that flag 30 of
    // the block's first data fragment names. The result must be the data
    // sent on tx_in.
    static function automatic void far_solve(string name, Fragment sent [$], int x, table_t far_copy [2]);
      int         id;
      int         copy;
      int         first;
      Fragment    q;
      logic [7:0] sum;
      logic [7:0] expected;

      id = sent[0].tag[15:0];
      first = x == 0 ? 1 : 0;
      if (!far_fragment.exists(16 * id + first) || !far_fragment.exists(16 * id + 15)) begin
        fail($sformatf("%s: block %04h never reached the far end whole", name, id));
        return;
      end
      for (int j = 0; j < sent.size(); j++) begin
        if (j != x && !far_fragment.exists(16 * id + j)) begin
          fail($sformatf("%s: block %04h index %0d never reached the far end", name, id, j));
          return;
        end
      end
      copy = far_fragment[16 * id + first].tag[FLAG_TABLE];
      q = far_fragment[16 * id + 15];
      for (int i = 0; i < q.length; i++) begin
        sum = q.data[i];
        for (int j = 0; j < sent.size(); j++) begin
          if (j != x && i < far_fragment[16 * id + j].length)
            sum ^= gf_mul(coefficient(far_copy[copy], j), far_fragment[16 * id + j].data[i]);
        end
        sum = gf_mul(gf_inv(coefficient(far_copy[copy], x)), sum);
        expected = i < sent[x].length ? sent[x].data[i] : 8'h00;
        if (sum !== expected) begin
          fail($sformatf("%s: block %04h index %0d, solved with the far end's RX copy %0d, differs from the data sent at byte %0d",
                         name, id, x, copy, i));
          return;
        end
      end
    endfunction

    static function automatic bit source_at(StreamSource source, int id, int index, int beat);
      if (source.current == null) return 1'b0;
      return source.current.tag[15:0] == 16'(id) && source.current.tag[19:16] == 4'(index) && source.beat >= beat;
    endfunction

    static task automatic wait_sources();
      int waited;
      waited = 0;
      while (!tx_source.idle() || !rx_source.idle()) begin
        @(sample_event);
        waited++;
        if (waited > DRAIN_CYCLES) begin
          fail("stream inputs did not take all fragments");
          return;
        end
      end
    endtask

    static task automatic wait_tx_source();
      int waited;
      waited = 0;
      while (!tx_source.idle()) begin
        @(sample_event);
        waited++;
        if (waited > DRAIN_CYCLES) begin
          fail("tx_in did not take all fragments");
          return;
        end
      end
    endtask

    static task automatic wait_rx_closed();
      int waited;
      waited = 0;
      while (!rx_source.idle() || rx_blocks.size() > 0) begin
        @(sample_event);
        waited++;
        if (waited > DRAIN_CYCLES) begin
          fail("RX blocks did not close");
          return;
        end
      end
    endtask

    static function automatic bit outputs_pending();
      return tx_expect.size() > 0 || rx_expect.size() > 0 || tx_parity.items.size() > 0 || rx_rebuild.items.size() > 0 ||
             out_busy[0] || out_busy[1] || out_busy[2];
    endfunction

    static task automatic drain();
      int waited;
      waited = 0;
      while (!tx_source.idle() || !rx_source.idle() || tx_blocks.size() > 0 || rx_blocks.size() > 0 ||
             outputs_pending()) begin
        @(sample_event);
        waited++;
        if (waited > DRAIN_CYCLES) begin
          fail($sformatf("traffic did not drain: %0d tx_out beats, %0d TX parity, %0d rx_out beats, %0d rebuilt fragments, %0d TX and %0d RX blocks open",
                         tx_expect.size(), tx_parity.items.size(), rx_expect.size(), rx_rebuild.items.size(),
                         tx_blocks.size(), rx_blocks.size()));
          return;
        end
      end
      wait_cycles(40);
    endtask

    static task automatic check_counters();
      for (int i = 0; i < TX_COUNTERS; i++) begin
        logic [31:0] value;
        int expected;
        expected = tx_count[i];
        read_value(REG_TX_COUNTERS + 12'(4 * i), value);
        if (value !== 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", tx_counter_name[i], value, expected));
      end
      for (int i = 0; i < RX_COUNTERS; i++) begin
        logic [31:0] value;
        int expected;
        expected = rx_count[i];
        read_value(REG_RX_COUNTERS + 12'(4 * i), value);
        if (value !== 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", rx_counter_name[i], value, expected));
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Releases land just after a cfg_clk edge. The synchronizer then releases on
    // the second core_clk edge, whose cycle has the readies high, and the next
    // cfg_clk edge starts a register access in that cycle.
    static task automatic core_reset_assert(bit immediate = 1'b0);
      if (!immediate) wait_cfg_drive();
      next_core_rst_n = 1'b0;
      for (int s = 0; s < 3; s++) begin
        if (out_busy[s]) begin
          out_cut[s] = 1'b1;
          out_cut_count[s]++;
        end
      end
      model_core_reset();
    endtask

    static task automatic core_reset_release();
      wait_cfg_drive();
      next_core_rst_n = 1'b1;
      core_ready_cycle = cycle + 2;
      host_quiet = 6;
    endtask

    static task automatic cfg_reset_release();
      wait_cfg_drive();
      next_cfg_rst_n = 1'b1;
      cfg_ready_cycle = cycle + 4;
    endtask

    static task automatic start_run();
      Fragment flush;
      logic [31:0] capability;

      next_core_rst_n = 1'b0;
      next_cfg_rst_n = 1'b0;
      model_cfg_reset();
      model_core_reset();
      wait_cycles(8);
      wait_cfg_drive();
      next_core_rst_n = 1'b1;
      next_cfg_rst_n = 1'b1;
      core_ready_cycle = cycle + 2;
      cfg_ready_cycle = cycle + 4;

      // the first fragment after the power-up release is taken whole
      flush = new_fragment(FLUSH_TAG, 32);
      tx_source.push(flush, 2);
      flush = new_fragment(FLUSH_TAG, 32);
      rx_source.push(flush, 2);
      wait_sources();
      wait_cycles(12);

      check_read(REG_ID, ID_VALUE);
      read_value(REG_CAPABILITY, capability);
      if ((capability & 32'hFFFF_FF00) !== CAPABILITY_FIXED)
        fail($sformatf("CAPABILITY %08h, expected %08h in bits 31:8", capability, CAPABILITY_FIXED));
      rebuild_lanes = capability[7:0];
    endtask

    static task automatic finish_run();
      drain();
      check_counters();

      $display("FIGURE rebuild_lanes %0d", rebuild_lanes);
      if (tx_latency_max >= 0) $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
      if (rx_latency_max >= 0) $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
      if (host_used && host_latency_max >= 0)
        $display("FIGURE host_latency_cycles %0d", host_latency_min < 2 ? host_latency_min : host_latency_max);
      if (rebuild_per_fragment_max >= 0.0) $display("FIGURE rebuild_cycles_per_fragment %0.3f", rebuild_per_fragment_max);
      if (test_name == "workload") begin
        real tx_rate;
        real rx_rate;
        tx_rate = tx_out_first < 0 ? 0.0 : real'(tx_out_beats) / real'(tx_out_last - tx_out_first + 1);
        rx_rate = rx_in_first < 0 ? 0.0 : real'(rx_in_beats) / real'(rx_in_last - rx_in_first + 1);
        $display("tx_out %0d beats in cycles %0d to %0d, rx_in %0d beats in cycles %0d to %0d", tx_out_beats, tx_out_first, tx_out_last, rx_in_beats, rx_in_first, rx_in_last);
        $display("FIGURE tx_beats_per_cycle %0.3f", tx_rate);
        $display("FIGURE rx_beats_per_cycle %0.3f", rx_rate);
      end

      if (errors == 0) begin
        $display("%s: %0d cycles", test_name, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    static task automatic test_workload();
      figures_enable = 1'b1;
      for (int b = 0; b < 12; b++) tx_block(16'h0100 + b, 8, 2, '{1024});
      for (int b = 0; b < 12; b++) rx_send_block(make_block(16'h0200 + b, 8, 2, '{1024}, table_current[RX]));
      wait_sources();
      drain();
      figures_enable = 1'b0;
    endtask

    // ========================================================================
    // Test: idle
    // ========================================================================

    static task automatic test_idle();
      set_timeout(TX, 'h400);
      set_timeout(RX, 'h400);
      load_table(TX, random_table());
      load_table(RX, random_table());
      wait_cycles(4000);
      check_read(REG_ID, ID_VALUE);
    endtask

    // ========================================================================
    // Test: quarter
    // ========================================================================

    static task automatic test_quarter();
      tx_source.pace = 1;
      rx_source.pace = 1;
      for (int b = 0; b < 4; b++) tx_block(16'h0300 + b, 6, 1, '{1024});
      for (int b = 0; b < 4; b++) rx_send_block(make_block(16'h0400 + b, 6, 1, '{1024}, table_current[RX]));
      wait_sources();
    endtask

    // ========================================================================
    // Test: loss
    // ========================================================================

    static task automatic test_loss();
      SenderBlock block;
      SenderBlock group [4];
      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 50;
      set_timeout(RX, 500);
      load_table(RX, random_table());

      // one data fragment lost with P, then with only Q
      block = make_block(16'h0500, 6, 2, '{512}, table_current[RX]);
      rx_send_block(block, 16'h0004);
      block = make_block(16'h0501, 6, 2, '{512}, table_current[RX]);
      rx_send_block(block, 16'h4010);
      wait_rx_closed();

      // two lost with P and Q, and a row-one block
      block = make_block(16'h0502, 6, 2, '{512}, table_current[RX]);
      rx_send_block(block, 16'h000A);
      block = make_block(16'h0503, 5, 1, '{512}, table_current[RX]);
      rx_send_block(block, 16'h0001);
      wait_rx_closed();

      // the longest fragment lost, and the last index lost with Q
      block = make_block(16'h0504, 6, 2, '{1024, 300, 150, 1024, 77, 500}, table_current[RX]);
      rx_send_block(block, 16'h0009);
      block = make_block(16'h0505, 8, 2, '{256}, table_current[RX]);
      rx_send_block(block, 16'h8080);
      wait_rx_closed();

      // neighboring pairs lost across a block of 14, closed by a full tracker
      for (int j = 1; j < 14; j++) begin
        block = make_block(16'h0510 + j, 14, 2, '{32}, table_current[RX]);
        rx_send_block(block, 16'(3) << (j - 1));
      end
      wait_rx_closed();

      // four blocks that time out two cycles apart wait for the solver together
      wait_cycles(20);
      for (int b = 0; b < 4; b++) group[b] = make_block(16'h0520 + b, 2, 1, '{32, 1024}, table_current[RX]);
      for (int b = 0; b < 4; b++) rx_send(group[b], 0);
      for (int b = 0; b < 4; b++) rx_send(group[b], 14);
      wait_rx_closed();

      held_beat_scenarios();
      early_pass_scenario(16'h0560, 0);
      early_pass_scenario(16'h0570, 1);
      solver_queue(16'h0580, 0);
      solver_queue(16'h0590, 1);
      for (int older = 0; older < 4; older++) begin
        for (int newer = 0; newer < 4; newer++) begin
          if (older != newer) solver_pair(16'h05A0 + 8 * (4 * older + newer), older, newer);
        end
      end
      held_timer_edge(16'h0620, 1'b1);
      held_timer_edge(16'h0628, 1'b0);
    endtask

    // A block opened by a held first beat times out from that beat's
    // acceptance, so its next fragment one cycle before the timeout is still
    // folded. The evicted block is rebuilt or unrecoverable, which changes the
    // length of the hold. The held block then times out without fragment 2.
    static task automatic held_timer_edge(int id, bit recoverable);
      SenderBlock evicted;
      SenderBlock others [3];
      SenderBlock held;
      RxBlock     opened;
      longint     target;

      drain();
      evicted = make_block(id, 2, 1, '{256}, table_current[RX]);
      rx_send(evicted, 0);
      if (recoverable) rx_send(evicted, 14);
      for (int b = 0; b < 3; b++) begin
        others[b] = make_block(id + 1 + b, 2, 1, '{32}, table_current[RX]);
        rx_send(others[b], 0);
      end
      held = make_block(id + 4, 3, 1, '{32}, table_current[RX]);
      rx_send(held, 0);
      wait_sources();
      opened = rx_find(id + 4);
      if (opened == null) begin
        fail($sformatf("RX block %04h never opened", id + 4));
        return;
      end
      for (int b = 0; b < 3; b++) rx_send(others[b], 1);
      wait_sources();

      exact_timing = 1'b1;
      target = opened.open_cycle + timeout_value[RX] - 1;
      rx_source.push(held.fragment[1], 0, target);
      wait_sources();
      if (rx_capture_cycle != target)
        fail($sformatf("bench: RX fragment placed in cycle %0d, not %0d", rx_capture_cycle, target));
      wait_rx_closed();
      exact_timing = 1'b0;
    endtask

    // Two blocks time out behind a longer decode, the older in one given
    // context and the newer in another. Over all ordered pairs, every pair of
    // contexts waits for the solver in both orders.
    static task automatic solver_pair(int id, int older_context, int newer_context);
      SenderBlock dummy [4];
      SenderBlock first;
      SenderBlock waiting [2];
      int         first_context;

      wait_cycles(20);
      first_context = 0;
      while (first_context == older_context || first_context == newer_context) first_context++;
      for (int c = 0; c < 4; c++) begin
        dummy[c] = make_block(id + c, 2, 1, '{32}, table_current[RX]);
        rx_send(dummy[c], 0);
      end
      first = make_block(id + 4, 3, 2, '{32, 1024, 1024}, table_current[RX]);
      waiting[0] = make_block(id + 5, 2, 1, '{32, 1024}, table_current[RX]);
      waiting[1] = make_block(id + 6, 2, 1, '{32, 1024}, table_current[RX]);

      // a context is freed by completing its dummy, and the next block takes it
      rx_send(dummy[first_context], 1);
      rx_send(first, 0);
      rx_send(dummy[older_context], 1);
      rx_send(waiting[0], 0);
      rx_send(dummy[newer_context], 1);
      rx_send(waiting[1], 0);
      rx_send(first, 14);
      rx_send(first, 15);
      rx_send(waiting[0], 14);
      rx_send(waiting[1], 14);
      for (int c = 0; c < 4; c++) begin
        if (c != first_context && c != older_context && c != newer_context) rx_send(dummy[c], 1);
      end
      wait_rx_closed();
    endtask

    // Blocks wait for the solver in an age order that differs from their
    // context numbers. The first three contexts are filled and emptied so that
    // the oldest lossy block sits in context 3, the next in context 2, and the
    // last two in contexts 0 and 1 in the given order. The oldest has two
    // passes, so that the others queue behind it.
    static task automatic solver_queue(int id, bit zero_first);
      SenderBlock lossy [4];
      SenderBlock filler [5];

      wait_cycles(20);
      lossy[0] = make_block(id, 3, 2, '{32, 1024, 1024}, table_current[RX]);
      for (int b = 1; b < 4; b++) lossy[b] = make_block(id + b, 2, 1, '{32, 1024}, table_current[RX]);
      for (int b = 0; b < 5; b++) filler[b] = make_block(id + 8 + b, 2, 1, '{32}, table_current[RX]);

      for (int b = 0; b < 3; b++) rx_send(filler[b], 0);
      rx_send(lossy[0], 0);
      for (int b = 0; b < 3; b++) rx_send(filler[b], 1);
      rx_send(filler[3], 0);
      rx_send(filler[4], 0);
      rx_send(lossy[1], 0);
      rx_send(filler[3], 1);
      rx_send(filler[4], 1);
      if (zero_first) begin
        rx_send(lossy[2], 0);
        rx_send(lossy[3], 0);
      end else begin
        SenderBlock spacer;
        spacer = make_block(id + 13, 2, 1, '{32}, table_current[RX]);
        rx_send(spacer, 0);
        rx_send(lossy[2], 0);
        rx_send(spacer, 1);
        rx_send(lossy[3], 0);
      end
      for (int b = 0; b < 4; b++) rx_send(lossy[b], 14);
      rx_send(lossy[0], 15);
      wait_rx_closed();
    endtask

    // Replays HOLD_IGNORES_PASS (rx_tracker model): blocks without parity time
    // out while the pass of a block evicted by a held first beat reads. Then
    // STRICT_BOUNDARY and NO_CLASSIFY_STALL: the evicting fragment has several
    // beats, and the pass must start before its second beat is taken.
    static task automatic held_beat_scenarios();
      SenderBlock oldest;
      SenderBlock no_parity [3];
      SenderBlock fifth;
      SenderBlock rest [3];
      RxBlock     opened;
      int         waited;

      wait_cycles(20);
      oldest = make_block(16'h0530, 2, 1, '{32, 1024}, table_current[RX]);
      rx_send(oldest, 0);
      for (int b = 0; b < 3; b++) begin
        no_parity[b] = make_block(16'h0531 + b, 2, 1, '{32}, table_current[RX]);
        rx_send(no_parity[b], 0);
      end
      rx_send(oldest, 14);
      fifth = make_block(16'h0534, 2, 1, '{64, 32}, table_current[RX]);

      // the fifth block arrives 30 cycles before the second block times out
      waited = 0;
      do begin
        @(sample_event);
        opened = rx_find(16'h0531);
        waited++;
      end while (opened == null && waited < 2000);
      if (opened == null) begin
        fail("block 0531 never opened");
        return;
      end
      while (cycle < opened.open_cycle + timeout_value[RX] - 32) @(sample_event);
      if (rx_find(16'h0530) == null || !rx_source.idle()) fail("held-beat scenario lost its timing");
      rx_send(fifth, 0);
      rx_send(fifth, 14);
      wait_rx_closed();

      // a fragment of eight beats evicts a block whose rebuild is eight beats
      oldest = make_block(16'h0538, 3, 2, '{256}, table_current[RX]);
      rx_send_block(oldest, 16'h0002);
      for (int b = 0; b < 3; b++) begin
        rest[b] = make_block(16'h0539 + b, 2, 1, '{96}, table_current[RX]);
        rx_send(rest[b], 0);
      end
      fifth = make_block(16'h053C, 2, 2, '{256, 200}, table_current[RX]);
      rx_send(fifth, 0);
      for (int b = 0; b < 3; b++) rx_send(rest[b], 1);
      rx_send_block(fifth, 16'h0003);
      wait_rx_closed();
    endtask

    // Replays EARLY_PASS (rx_bank model): a block with one loss and P times out
    // right after the last beat of a one-beat fragment of another block, whose
    // own rebuild later shows that beat's fold. The offset moves the stream by
    // a cycle against the timeout.
    static task automatic early_pass_scenario(int id, int offset);
      SenderBlock lossy;
      SenderBlock stream;
      RxBlock     opened;

      lossy = make_block(id, 3, 1, '{64}, table_current[RX]);
      stream = make_block(id + 1, 14, 1, '{32}, table_current[RX]);
      rx_send(lossy, 0);
      rx_send(lossy, 2);
      rx_send(lossy, 14);
      rx_send(stream, 0, 200);
      wait_sources();
      opened = rx_find(id);
      if (opened == null) begin
        fail($sformatf("block %04h never opened", id));
        return;
      end
      while (cycle < opened.open_cycle + timeout_value[RX] - 12 - offset) @(sample_event);
      for (int j = 1; j < 13; j++) rx_send(stream, j);
      rx_send(stream, 14);
      wait_rx_closed();
    endtask

    // ========================================================================
    // Test: unrecoverable
    // ========================================================================

    static task automatic test_unrecoverable();
      table_t     broken;
      SenderBlock block;
      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 50;
      set_timeout(RX, 400);

      // entry 2 zero, entries 4 and 5 equal
      broken = default_table();
      broken[8*2 +: 8] = 8'h00;
      broken[8*5 +: 8] = broken[8*4 +: 8];
      load_table(RX, broken);
      check_table(REG_RX_COMMITTED, broken);

      // three lost, two lost with only P, zero coefficient with only Q
      block = make_block(16'h0600, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h0007);
      block = make_block(16'h0601, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h800A);
      block = make_block(16'h0602, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h4004);
      wait_rx_closed();

      // repeated coefficient, zero coefficient in a pair, no parity at all
      block = make_block(16'h0603, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h0030);
      block = make_block(16'h0604, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h000C);
      block = make_block(16'h0605, 6, 2, '{256}, broken);
      rx_send_block(block, 16'hC002);
      wait_rx_closed();

      // solvable ones with the same table
      block = make_block(16'h0606, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h8004);
      block = make_block(16'h0607, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h4008);
      block = make_block(16'h0608, 6, 2, '{256}, broken);
      rx_send_block(block, 16'h000A);
      wait_rx_closed();
      check_read(REG_RX_COUNTERS + 4 * RX_UNRECOVERABLE, 32'd6);
    endtask

    // ========================================================================
    // Test: ordering
    // ========================================================================

    static task automatic test_ordering();
      SenderBlock block;
      SenderBlock group [5];
      int         order [$];
      int         tx_id;
      int         rx_id;

      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 50;
      tx_source.noise = 1'b1;
      rx_source.noise = 1'b1;
      set_timeout(TX, 600);
      set_timeout(RX, 400);
      load_table(RX, random_table());
      load_table(TX, random_table());

      // TX: five interleaved blocks, IDs wrapping past 0xFFFF
      tx_id = 16'hFFFD;
      for (int j = 0; j < 2; j++) begin
        for (int b = 0; b < 4; b++) tx_send((tx_id + b) & 16'hFFFF, j, 4, 2, 256);
      end
      tx_send((tx_id + 4) & 16'hFFFF, 0, 4, 2, 256);
      for (int j = 2; j < 4; j++) tx_send(tx_id, j, 4, 2, 256);
      for (int b = 1; b < 5; b++) begin
        for (int j = (b == 4) ? 1 : 2; j < 4; j++) tx_send((tx_id + b) & 16'hFFFF, j, 4, 2, 256);
      end

      // TX: a row-one block, an unknown block from index 1, an uncoded tag
      tx_id = (tx_id + 5) & 16'hFFFF;
      tx_block(tx_id, 3, 1, '{100, 300, 64});
      tx_send((tx_id + 1) & 16'hFFFF, 1, 3, 2, 200);
      tx_send((tx_id + 2) & 16'hFFFF, 0, 3, 0, 200);

      // TX: a block opened out of order inside the window
      tx_block((tx_id + 4) & 16'hFFFF, 2, 2, '{128});
      tx_block((tx_id + 3) & 16'hFFFF, 2, 2, '{128});

      // TX: timeout, then the rest of the block goes out uncoded
      tx_id = (tx_id + 5) & 16'hFFFF;
      tx_send(tx_id, 0, 4, 2, 200);
      tx_send(tx_id, 1, 4, 2, 200);
      tx_send(tx_id, 2, 4, 2, 200, 700);
      tx_send(tx_id, 3, 4, 2, 200);

      // TX: older than the window
      tx_send((tx_id - 70) & 16'hFFFF, 0, 2, 2, 64);

      // RX: sprayed arrival with duplicates
      rx_id = 16'hFFF0;
      block = make_block(rx_id, 6, 2, '{256}, table_current[RX]);
      order = '{0, 1, 2, 3, 4, 5, 14, 15};
      order.shuffle();
      foreach (order[i]) rx_send(block, order[i]);

      block = make_block(rx_id + 1, 4, 2, '{256, 100, 256, 20}, table_current[RX]);
      order = '{0, 1, 1, 14, 14, 2, 0, 3, 2, 15};
      foreach (order[i]) rx_send(block, order[i]);
      wait_rx_closed();

      // RX: three interleaved blocks, the middle one losing index 1
      for (int b = 0; b < 3; b++) group[b] = make_block(rx_id + 2 + b, 4, 2, '{192}, table_current[RX]);
      order = '{0, 1, 2, 3, 14, 15};
      foreach (order[i]) begin
        for (int b = 0; b < 3; b++) begin
          if (!(b == 1 && order[i] == 1)) rx_send(group[b], order[i]);
        end
      end
      wait_rx_closed();

      // RX: a newer block first, then one inside the window never opened
      block = make_block(rx_id + 6, 3, 2, '{128}, table_current[RX]);
      rx_send_block(block);
      block = make_block(rx_id + 5, 3, 2, '{128}, table_current[RX]);
      rx_send_block(block);

      // RX: a loss closed by a full tracker, across the ID wrap
      for (int b = 0; b < 5; b++) group[b] = make_block((rx_id + 12 + b) & 16'hFFFF, 4, 2, '{160}, table_current[RX]);
      rx_send(group[0], 0);
      rx_send(group[0], 2);
      rx_send(group[0], 3);
      rx_send(group[0], 14);
      for (int b = 1; b < 5; b++) rx_send(group[b], 0);
      for (int b = 1; b < 5; b++) begin
        for (int j = 1; j < 4; j++) rx_send(group[b], j);
      end
      wait_rx_closed();

      // RX: late fragments after the wrap, and parity that lowers k
      rx_send(group[0], 1);
      block = make_block((rx_id + 12 - 70) & 16'hFFFF, 2, 2, '{64}, table_current[RX]);
      rx_send(block, 0);
      block = make_block((rx_id + 18) & 16'hFFFF, 6, 2, '{96}, table_current[RX], 3);
      rx_send(block, 0);
      rx_send(block, 2);
      rx_send(block, 14);
      block = make_block((rx_id + 19) & 16'hFFFF, 3, 0, '{50}, table_current[RX]);
      rx_send(block, 0);
      wait_rx_closed();

      // RX: Q twice in each of four open blocks, where only Q can rebuild the lost
      // fragment 2
      for (int b = 0; b < 4; b++) group[b] = make_block((rx_id + 20 + b) & 16'hFFFF, 3, 2, '{96}, table_current[RX]);
      for (int b = 0; b < 4; b++) begin
        rx_send(group[b], 0);
        rx_send(group[b], 15);
        rx_send(group[b], 1);
        rx_send(group[b], 15);
      end
      wait_rx_closed();

      // RX: an ID 100 below H whose place in the window was never closed
      block = make_block((rx_id + 23 - 100) & 16'hFFFF, 2, 1, '{64}, table_current[RX]);
      rx_send(block, 0);
      wait_rx_closed();
      wait_tx_source();
      tracker_sweeps();
    endtask

    // Window positions, tag fields, k at every value and the close order
    static task automatic tracker_sweeps();
      int base;

      drain();
      set_timeout(TX, 0);
      set_timeout(RX, 0);

      // every window position, H moving by small steps and then by a far jump
      history_sweep(16'h2240, 1);
      history_sweep(16'h2300, 0);
      history_sweep(16'h2371, 1);
      history_steps(16'h3000);
      for (int bit_index = 0; bit_index < 6; bit_index++) history_pattern(16'h3200 + 16'h80 * bit_index, bit_index);
      base = 16'h3600;

      // fields of tags that open nothing
      tag_sweep(base);
      base += 16'h0200;

      // RX completion at every k, and with k lowered by parity
      for (int k = 1; k <= 14; k++) begin
        SenderBlock block;
        block = make_block(base + k, k, 1, '{32}, table_current[RX]);
        for (int j = 0; j < k; j++) rx_send(block, j);
      end
      for (int k = 1; k <= 12; k++) begin
        SenderBlock block;
        block = make_block(base + 16 + k, k + 2, 1, '{32}, table_current[RX], k);
        rx_send(block, 14);
        rx_send(block, k);
        for (int j = 0; j < k; j++) rx_send(block, j);
      end
      wait_rx_closed();

      close_order(base + 16'h40);
      long_blocks(base + 16'h50);
      tx_copies(base + 16'h60);
      rx_copies(base + 16'h80);
      interleave_rate(base + 16'h100);
      continues_index_zero(base + 16'h120);
      timer_edges(base + 16'h140);
      timer_contexts(base + 16'h160);
      parity_queue_order(base + 16'h1A0);
      eviction_tiers(base + 16'h1C0);
      eviction_age(base + 16'h210);
      eviction_solvable(base + 16'h220);

      // its IDs take H past 0x8000, so it comes last
      taken_context_ready(16'h9A41);
    endtask

    // With every context taken, rx_in_tready stays high after the first beat
    // of a fragment whose block holds a context, and is low for one cycle
    // after the first beat of a late fragment (datasheet 4.3). Four blocks
    // take the contexts and their fragments follow with a beat offered in
    // every cycle, a late fragment of an earlier block among them. Fragments
    // have two beats and no data is lost, so no other rule lowers tready.
    // Every ID has bits 0 and 15 set, the end bits of the ID compare.
    static task automatic taken_context_ready(int base);
      SenderBlock  closed;
      SenderBlock  blocks [4];
      int          order [5] = '{14, 1, 15, 2, 3};
      bit          started;
      bit          low_due;
      bit          after_first;
      bit          late_seen;
      logic [31:0] tag;
      int          beat;
      int          taken;
      int          waited;

      drain();
      closed = make_block(base, 2, 1, '{64}, table_current[RX]);
      rx_send(closed, 0);
      rx_send(closed, 1);
      wait_rx_closed();

      // Opens, then P, data 1, Q, data 2 and data 3 of each block. The whole
      // stream is queued at once, so that tvalid never drops.
      for (int b = 0; b < 4; b++) begin
        blocks[b] = make_block(base + 2 + 2 * b, 4, 2, '{64}, table_current[RX]);
        rx_send(blocks[b], 0);
      end
      foreach (order[i]) begin
        if (order[i] == 15) rx_send(closed, 1);
        for (int b = 0; b < 4; b++) rx_send(blocks[b], order[i]);
      end

      started = 1'b0;
      low_due = 1'b0;
      after_first = 1'b0;
      late_seen = 1'b0;
      tag = '0;
      beat = 0;
      taken = 0;
      waited = 0;
      while (waited < DRAIN_CYCLES) begin
        @(sample_event);
        if (rx_source.idle()) break;
        waited++;
        started |= rx_in_tvalid;
        if (started && !rx_in_tvalid)
          fail($sformatf("bench: rx_in_tvalid low in cycle %0d inside the stream of blocks %04h to %04h", cycle,
                         base + 2, base + 8));
        if (started && rx_in_tvalid && rx_in_tready !== !low_due) begin
          if (low_due)
            fail($sformatf("rx_in_tready high in cycle %0d after the first beat of late block %04h index %0d with no context free (datasheet 4.3)",
                           cycle, tag[15:0], tag[19:16]));
          else if (after_first)
            fail($sformatf("rx_in_tready low in cycle %0d after the first beat of block %04h index %0d, which holds a context, with %0d of 4 taken (datasheet 4.3)",
                           cycle, tag[15:0], tag[19:16], taken));
          else
            fail($sformatf("rx_in_tready low in cycle %0d after beat %0d of block %04h index %0d, where no rule of datasheet 4.3 applies",
                           cycle, beat, tag[15:0], tag[19:16]));
        end

        // what the beat taken in this cycle asks of the next
        low_due = 1'b0;
        after_first = 1'b0;
        if (rx_in_fire) begin
          tag = rx_capture_tag;
          beat = rx_capture_beat - 1;
          after_first = beat == 0;
          if (after_first) taken = rx_blocks.size();
          if (after_first && rx_capture_class == CLASS_LATE) begin
            if (taken != 4) fail($sformatf("bench: %0d contexts taken at the late fragment of block %04h", taken, base));
            low_due = 1'b1;
            late_seen = 1'b1;
          end
        end
      end
      if (!late_seen) fail($sformatf("bench: the late fragment of block %04h never came between the open blocks", base));
      wait_rx_closed();
    endtask

    // Four RX blocks of k 4, h 2 hold data 0 and a fifth opens. Before it,
    // blocks 1 and 2 take the fragments of their round, parity before data
    // where both come. A block that misses no more data than it holds parity
    // rows goes first, then one with both rows, then one with a row, then the
    // oldest. The rounds:
    //   0  1 has P and misses data 1                        evicts 1
    //   1  1 has Q and misses data 1                        evicts 1
    //   2  1 as in round 0, 2 has both rows and misses 1    evicts 1
    //   3  1 has P, 2 both rows, each missing three         evicts 2
    //   4  1 has P and misses three, the others no parity   evicts 1
    //   5  1 both rows missing three, 2 both rows missing 2 and 3   evicts 2
    //   6  1 both rows missing three, 2 P and misses 3      evicts 2
    //   7  as 6, with 2 of k 6 whose P codes 3, missing 2   evicts 2
    //   8  no parity anywhere                               evicts 0
    // A solvable evicted block must be rebuilt; the others complete.
    static task automatic eviction_tiers(int base);
      logic [15:0] extra [9][3] = '{'{16'h0000, 16'h400C, 16'h0000}, '{16'h0000, 16'h800C, 16'h0000},
                                    '{16'h0000, 16'h400C, 16'hC00C}, '{16'h0000, 16'h4000, 16'hC000},
                                    '{16'h0000, 16'h4000, 16'h0000}, '{16'h0000, 16'hC000, 16'hC002},
                                    '{16'h0000, 16'hC000, 16'h4006}, '{16'h0000, 16'hC000, 16'h4002},
                                    '{16'h0000, 16'h0000, 16'h0000}};
      int          choice [9] = '{1, 1, 1, 2, 1, 2, 2, 2, 0};
      logic [15:0] solved [9] = '{16'h0002, 16'h0002, 16'h0002, 16'h0000, 16'h0000, 16'h000C, 16'h0008, 16'h0004,
                                  16'h0000};

      for (int round = 0; round < 9; round++) begin
        SenderBlock  blocks [5];
        logic [15:0] sent [5];
        int          whole [5];
        int          evicted;
        int          id;

        id = base + 8 * round;
        evicted = choice[round];
        for (int b = 0; b < 5; b++) begin
          if (round == 7 && b == 2) begin
            blocks[b] = make_block(id + b, 6, 2, '{64}, table_current[RX], 3);
            whole[b] = 3;
          end else begin
            blocks[b] = make_block(id + b, 4, 2, '{64}, table_current[RX]);
            whole[b] = 4;
          end
          sent[b] = 16'h0001 | (b < 3 ? extra[round][b] : 16'h0000);
        end
        for (int b = 0; b < 4; b++) rx_send(blocks[b], 0);
        for (int b = 1; b < 3; b++) begin
          for (int j = 14; j < 16; j++) begin
            if (sent[b][j]) rx_send(blocks[b], j);
          end
          for (int j = 1; j < 14; j++) begin
            if (sent[b][j]) rx_send(blocks[b], j);
          end
        end
        rx_send(blocks[4], 0);
        for (int b = 0; b < 5; b++) begin
          for (int j = 1; j < whole[b]; j++) begin
            if (b != evicted && !sent[b][j]) rx_send(blocks[b], j);
          end
        end
        wait_rx_closed();
        drain();

        for (int j = 0; j < 14; j++) begin
          string name;
          name = $sformatf("eviction order, round %0d", round);
          if (solved[round][j]) begin
            check_rebuilt(name, blocks[evicted].fragment[j]);
          end else if (rebuilt_fragment.exists(16 * (id + evicted) + j)) begin
            fail($sformatf("%s: block %04h index %0d rebuilt, the block cannot be solved", name, id + evicted, j));
          end
        end
      end
    endtask

    // Contexts out of age order: block 0 completes and block 4 takes its
    // context, the lowest. Blocks 1 and 4 then both miss data 1 with P, and
    // the fifth open block must evict block 1, the older, not block 4.
    static task automatic eviction_age(int base);
      SenderBlock blocks [6];
      int         solvable [2] = '{1, 4};

      for (int b = 0; b < 6; b++) blocks[b] = make_block(base + b, 4, 2, '{64}, table_current[RX]);
      for (int b = 0; b < 4; b++) rx_send(blocks[b], 0);
      for (int j = 1; j < 4; j++) rx_send(blocks[0], j);
      rx_send(blocks[4], 0);
      foreach (solvable[i]) begin
        rx_send(blocks[solvable[i]], 14);
        rx_send(blocks[solvable[i]], 2);
        rx_send(blocks[solvable[i]], 3);
      end
      rx_send(blocks[5], 0);
      for (int b = 2; b < 6; b++) begin
        for (int j = 1; j < 4; j++) begin
          if (b != 4 || j == 1) rx_send(blocks[b], j);
        end
      end
      wait_rx_closed();
      drain();
      check_rebuilt("eviction by age", blocks[1].fragment[1]);
      if (rebuilt_fragment.exists(16 * (base + 4) + 1))
        fail($sformatf("eviction by age: block %04h index 1 rebuilt, it should have completed", base + 4));
    endtask

    // Whether a block can be solved, where only part of its data has come.
    // Rounds 0 and 1: block 1 holds P and data 0 and 1 with 2 and 3 still on
    // the way (h 2, then h 1), and block 2 holds P and data 0 to 2 and has
    // lost 3. The fifth block must evict block 2, and block 1 completes.
    // Round 2: block 0 holds data 0, P and Q with three on the way, and block
    // 1 (k 1, h 1) opens with P and has lost its data. The fifth block must
    // evict block 1, whose data is P itself, and block 0 completes.
    // Round 3: block 0 holds data 0 and 1 and no parity, and block 1 holds P
    // and data 0, 1 and 3 and has lost 2. The fifth block must evict block 1,
    // and block 0 takes its parity and the rest of its data and completes.
    static task automatic eviction_solvable(int base);
      int older_rows [2] = '{2, 1};

      for (int round = 0; round < 4; round++) begin
        SenderBlock blocks [5];
        int         evicted;
        int         lost;
        int         kept;
        int         first_late;
        int         id;

        id = base + 8 * round;
        for (int b = 0; b < 5; b++) begin
          if (b == 1 && round < 2) blocks[b] = make_block(id + b, 4, older_rows[round], '{64}, table_current[RX]);
          else if (b == 1 && round == 2) blocks[b] = make_block(id + b, 1, 1, '{64}, table_current[RX]);
          else blocks[b] = make_block(id + b, 4, 2, '{64}, table_current[RX]);
        end

        // four open blocks, then the fifth
        if (round < 2) begin
          evicted = 2;
          lost = 3;
          kept = 1;
          first_late = 2;
          for (int b = 0; b < 4; b++) rx_send(blocks[b], 0);
          rx_send(blocks[1], 14);
          rx_send(blocks[1], 1);
          rx_send(blocks[2], 14);
          rx_send(blocks[2], 1);
          rx_send(blocks[2], 2);
        end else if (round == 2) begin
          evicted = 1;
          lost = 0;
          kept = 0;
          first_late = 1;
          rx_send(blocks[0], 0);
          rx_send(blocks[1], 14);
          rx_send(blocks[2], 0);
          rx_send(blocks[3], 0);
          rx_send(blocks[0], 14);
          rx_send(blocks[0], 15);
        end else begin
          evicted = 1;
          lost = 2;
          kept = 0;
          first_late = 2;
          for (int b = 0; b < 4; b++) rx_send(blocks[b], 0);
          rx_send(blocks[1], 14);
          rx_send(blocks[1], 1);
          rx_send(blocks[1], 3);
          rx_send(blocks[0], 1);
        end
        rx_send(blocks[4], 0);

        // the rest of every block that stays open
        if (round == 3) begin
          rx_send(blocks[kept], 14);
          rx_send(blocks[kept], 15);
        end
        for (int j = first_late; j < blocks[kept].k; j++) rx_send(blocks[kept], j);
        for (int b = 0; b < 5; b++) begin
          if (b != evicted && b != kept) begin
            for (int j = 1; j < blocks[b].k; j++) rx_send(blocks[b], j);
          end
        end
        wait_rx_closed();
        drain();
        check_eviction($sformatf("solvable eviction, round %0d", round), blocks[evicted], lost, blocks[kept],
                       first_late);
      end
    endtask

    // The evicted block's lost fragment must start on rx_rebuild before the
    // eviction stall of one loss ends, 2L + 13 cycles from the cycle after
    // the fifth block's first beat, and the block kept open must fold the
    // data that follows
    static function automatic void check_eviction(string name, SenderBlock evicted, int lost, SenderBlock kept,
                                                  int first_late);
      longint deadline;

      if (!rx_closed_at.exists(evicted.id)) begin
        fail($sformatf("bench: %s, block %04h never closed in the model", name, evicted.id));
        return;
      end
      deadline = rx_closed_at[evicted.id] + 1 + 2 * evicted.fragment[lost].beats() + 13;
      check_rebuilt(name, evicted.fragment[lost], deadline);
      for (int j = first_late; j < kept.k; j++) begin
        int key;
        key = 16 * kept.id + j;
        if (!rx_out_class.exists(key))
          fail($sformatf("%s: block %04h index %0d never left rx_out", name, kept.id, j));
        else if (rx_out_class[key] != CLASS_OPEN)
          fail($sformatf("%s: block %04h index %0d left rx_out in class %0d, expected open (1)", name, kept.id, j,
                         rx_out_class[key]));
      end
    endfunction

    // Four interleaved TX blocks of 32-beat fragments, with flag 28 on every
    // tlast beat that a fragment of index 1 or more follows. From the second
    // fragment of the first block to the fragment before the first fill, four
    // blocks stay open and tx_out must carry a beat in every cycle.
    static task automatic interleave_rate(int base);
      Fragment sent [$];
      real     rate;

      drain();
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < 4; b++) sent.push_back(new_fragment(make_tag(base + b, j, 8, 2), 1024));
      end
      for (int i = 0; i + 1 < sent.size(); i++) sent[i].continues = sent[i + 1].tag[19:16] != 4'd0;
      rate_start = '{base, 1};
      rate_end = '{base + 3, 6};
      rate_first = -1;
      rate_last = -1;
      rate_beats = 0;
      foreach (sent[i]) tx_source.push(sent[i], 0);
      wait_tx_source();
      drain();
      rate_start[0] = -1;

      if (rate_first < 0 || rate_last < 0) begin
        fail("interleaved TX blocks: the measured stretch never appeared on tx_out");
      end else begin
        rate = real'(rate_beats) / real'(rate_last - rate_first + 1);
        $display("interleaved TX blocks: %0d tx_out beats in %0d cycles, %0.3f per cycle", rate_beats,
                 rate_last - rate_first + 1, rate);
        if (rate_beats != 24 * 32) fail($sformatf("interleaved TX blocks: %0d beats measured, expected 768", rate_beats));
        if (rate < 1.0) fail($sformatf("interleaved TX blocks pass at %0.3f beats per cycle, below 1.0", rate));
      end
    endtask

    // A fragment of index 0 after a tlast beat with flag 28 is never coded:
    // on the ID of an open block, on an ID in the window never opened, and
    // with four blocks open, where it must not evict
    static task automatic continues_index_zero(int base);
      Fragment fragment;

      drain();
      tx_send(base + 8, 0, 1, 1, 32);

      fragment = new_fragment(make_tag(base + 9, 0, 3, 2), 64);
      fragment.continues = 1'b1;
      tx_source.push(fragment, 0);
      tx_send(base + 9, 0, 3, 2, 64);
      tx_send(base + 9, 1, 3, 2, 64);
      tx_send(base + 9, 2, 3, 2, 64);

      fragment = new_fragment(make_tag(base + 10, 0, 2, 1), 32);
      fragment.continues = 1'b1;
      tx_source.push(fragment, 0);
      fragment = new_fragment(make_tag(base + 2, 0, 2, 1), 32);
      tx_source.push(fragment, 0);
      tx_send(base + 2, 1, 2, 1, 32);
      tx_send(base + 2, 0, 2, 1, 32);
      tx_send(base + 2, 1, 2, 1, 32);
      tx_send(base + 10, 1, 2, 1, 32);
      wait_tx_source();
      drain();

      // a parity index on an open ID is not coded, after flag 28 or not
      fragment = new_fragment(make_tag(base + 16, 0, 3, 2), 32);
      fragment.continues = 1'b1;
      tx_source.push(fragment, 0);
      tx_send(base + 16, 14, 3, 2, 32);
      tx_send(base + 17, 0, 3, 2, 64);
      tx_send(base + 17, 15, 3, 2, 32);
      for (int j = 1; j < 3; j++) begin
        tx_send(base + 16, j, 3, 2, 32);
        tx_send(base + 17, j, 3, 2, 64);
      end
      wait_tx_source();
      drain();

      for (int b = 0; b < 4; b++) begin
        fragment = new_fragment(make_tag(base + 11 + b, 0, 2, 2), 96);
        fragment.continues = (b == 3);
        tx_source.push(fragment, 0);
      end
      tx_send(base + 3, 0, 2, 2, 96);
      for (int b = 0; b < 4; b++) tx_send(base + 11 + b, 1, 2, 2, 96);
      wait_tx_source();
      drain();

      // An ID 82 ahead of H after flag 28 leaves H, so base + 19, which a
      // moved H would leave behind the window, still opens
      fragment = new_fragment(make_tag(base + 18, 0, 1, 1), 32);
      fragment.continues = 1'b1;
      tx_source.push(fragment, 0);
      tx_send(base + 100, 0, 2, 1, 32);
      tx_send(base + 100, 1, 2, 1, 32);
      tx_send(base + 19, 0, 1, 1, 32);
      wait_tx_source();
      drain();
    endtask

    // A fragment whose first beat is accepted in the cycle that its block's
    // timer reaches the timeout finds the block closed. One cycle earlier it
    // is folded: on TX into the parity count, on RX into a rebuild.
    static task automatic timer_edges(int base);
      int timeout;

      drain();
      timeout = 150;
      set_timeout(TX, timeout);
      set_timeout(RX, timeout);
      exact_timing = 1'b1;
      for (int late = 0; late < 2; late++) begin
        TxBlock     tx_opened;
        RxBlock     rx_opened;
        SenderBlock block;
        longint     target;

        tx_send(base + late, 0, 3, 2, 64);
        wait_tx_source();
        tx_opened = tx_find(base + late);
        if (tx_opened == null) begin
          fail($sformatf("TX block %04h never opened", base + late));
          break;
        end
        target = tx_opened.open_cycle + timeout - 1 + late;
        tx_source.push(new_fragment(make_tag(base + late, 1, 3, 2), 32), 0, target);
        wait_tx_source();
        if (tx_capture_cycle != target)
          fail($sformatf("bench: TX fragment placed in cycle %0d, not %0d", tx_capture_cycle, target));
        drain();

        block = make_block(base + 4 + late, 3, 1, '{32}, table_current[RX]);
        rx_send(block, 0);
        rx_send(block, 14);
        wait_sources();
        rx_opened = rx_find(base + 4 + late);
        if (rx_opened == null) begin
          fail($sformatf("RX block %04h never opened", base + 4 + late));
          break;
        end
        target = rx_opened.open_cycle + timeout - 1 + late;
        rx_source.push(block.fragment[1], 0, target);
        wait_sources();
        if (rx_capture_cycle != target)
          fail($sformatf("bench: RX fragment placed in cycle %0d, not %0d", rx_capture_cycle, target));
        wait_rx_closed();
        drain();
      end
      exact_timing = 1'b0;
      set_timeout(TX, 0);
      set_timeout(RX, 0);
    endtask

    // The TX timeout edge of a block alone in each context, with timeouts of
    // every low bit pattern. Blocks of k 2 take the lower contexts before it
    // opens, since a block opens in the lowest free context, and fill soon
    // after. In the third round of each context no fragment comes near the
    // timeout, and the parity must leave TX_TIMEOUT_PARITY cycles after it.
    static task automatic timer_contexts(int base);
      exact_timing = 1'b1;
      for (int round = 0; round < 12; round++) begin
        int     context_index;
        int     late;
        int     id;
        int     timeout;
        int     checked;
        TxBlock opened;
        longint target;

        context_index = round / 3;
        late = round % 3;
        id = base + 4 * round + 3;
        timeout = 700 + round;
        drain();
        set_timeout(TX, timeout);

        for (int j = 0; j < context_index; j++) tx_send(base + 4 * round + j, 0, 2, 1, 32);
        tx_send(id, 0, 3, 1, 32);
        for (int j = 0; j < context_index; j++) tx_send(base + 4 * round + j, 1, 2, 1, 32);
        wait_tx_source();
        opened = tx_find(id);
        if (opened == null || tx_blocks.size() != 1) begin
          fail($sformatf("TX block %04h not open alone before its timeout", id));
          break;
        end

        if (late == 2) begin
          checked = tx_timeout_quiet;
          drain();
          if (tx_timeout_quiet != checked + 1)
            fail($sformatf("bench: the parity of TX block %04h was not timed as a quiet timeout", id));
          continue;
        end
        target = opened.open_cycle + timeout - 1 + late;
        tx_source.push(new_fragment(make_tag(id, 1, 3, 1), 32), 0, target);
        wait_tx_source();
        if (tx_capture_cycle != target)
          fail($sformatf("bench: TX fragment placed in cycle %0d, not %0d", tx_capture_cycle, target));
      end
      drain();
      exact_timing = 1'b0;
      set_timeout(TX, 0);
    endtask

    // One fragment of k 1 for an ID on both inputs, which opens and closes a
    // block inside the window and is late or uncoded once that block is closed
    static function automatic void probe(int id);
      tx_send(id, 0, 1, 1, 32);
      rx_send(make_block(id, 1, 1, '{32}, table_current[RX]), 0);
    endfunction

    // H steps by one over a whole window, then by two over the next two
    // windows, whose skipped IDs still hold closed bits from the first. The
    // skipped IDs are then opened from the top down.
    static task automatic history_steps(int base);
      for (int i = 0; i < 64; i++) probe(base + i);
      for (int i = 0; i < 64; i++) probe(base + i);
      wait_sources();

      for (int window = 1; window < 3; window++) begin
        int first;
        first = base + 64 * window;
        for (int i = window - 1; i < 64; i += 2) probe(first + i);
        wait_sources();
        for (int i = (window == 1 ? 63 : 62); i >= 0; i -= 2) probe(first + i);
        for (int i = 0; i < 64; i++) probe(first + i);
        wait_sources();
      end
    endtask

    // H at the top of the window, and the IDs whose position has the given bit
    // clear closed through contexts. Every position is probed from the top down.
    static task automatic history_pattern(int base, int bit_index);
      int ids [$];

      probe(base + 63);
      for (int i = 0; i < 63; i++) begin
        if (!i[bit_index]) ids.push_back(base + i);
      end
      for (int g = 0; g < ids.size(); g += 4) begin
        SenderBlock blocks [4];
        for (int b = 0; b < 4 && g + b < ids.size(); b++) begin
          tx_send(ids[g + b], 0, 2, 1, 32);
          blocks[b] = make_block(ids[g + b], 2, 1, '{32}, table_current[RX]);
          rx_send(blocks[b], 0);
        end
        for (int b = 0; b < 4 && g + b < ids.size(); b++) begin
          tx_send(ids[g + b], 1, 2, 1, 32);
          rx_send(blocks[b], 1);
        end
      end
      wait_sources();
      for (int i = 62; i >= 0; i--) probe(base + i);
      wait_sources();
    endtask

    // Four blocks of k 8 and more open at once, in every context
    static task automatic long_blocks(int base);
      int         counts [4] = '{14, 8, 13, 9};
      SenderBlock blocks [4];

      for (int b = 0; b < 4; b++) blocks[b] = make_block(base + 8 + b, counts[b], 1, '{32}, table_current[RX]);
      for (int j = 0; j < 14; j++) begin
        for (int b = 0; b < 4; b++) begin
          if (j < counts[b]) begin
            tx_send(base + b, j, counts[b], 2, 32);
            rx_send(blocks[b], j);
          end
        end
      end
      wait_sources();
      drain();
    endtask

    // One TX block on the current copy and three on the copy that a commit
    // loads, with fragments interleaved. The second round starts on the other
    // copy.
    static task automatic tx_copies(int base);
      for (int round = 0; round < 2; round++) begin
        int id;
        id = base + 8 * round;
        tx_send(id, 0, 4, 2, 64);
        wait_tx_source();
        wait_cycles(10);
        load_table(TX, random_table());
        for (int b = 1; b < 4; b++) tx_send(id + b, 0, 4, 2, 64);
        for (int j = 1; j < 4; j++) begin
          for (int b = 0; b < 4; b++) tx_send(id + b, j, 4, 2, 64);
        end
        wait_tx_source();
        drain();
      end
    endtask

    // A commit waits for the copy of an open RX block. Three blocks open on
    // the current copy and a fourth on the next table. A second commit then
    // targets the first copy, two of the three blocks complete, and the one
    // left open must still be solved with its own table. Each context is left
    // open in turn, on each copy.
    static task automatic rx_copies(int base);
      set_timeout(RX, 800);
      for (int round = 0; round < 6; round++) begin
        SenderBlock blocks [3];
        SenderBlock newer;
        int         left;
        int         id;

        id = base + 8 * round;
        left = round / 2;
        for (int b = 0; b < 3; b++) begin
          blocks[b] = make_block(id + b, 3, 2, '{64}, table_current[RX]);
          rx_send(blocks[b], 0);
        end
        wait_sources();
        load_table(RX, random_table());
        newer = make_block(id + 3, 2, 1, '{64}, table_current[RX]);
        rx_send(newer, 0);
        wait_sources();
        write_table(RX, random_table());
        commit(RX, 1'b0);
        for (int b = 0; b < 3; b++) begin
          if (b != left) begin
            rx_send(blocks[b], 1);
            rx_send(blocks[b], 2);
          end
        end
        rx_send(blocks[left], 2);
        rx_send(blocks[left], 15);
        rx_send(newer, 1);
        wait_rx_closed();
        wait_commit(RX);
        if (round % 2 == 0) load_table(RX, random_table());
      end
      set_timeout(RX, 0);
    endtask

    // Blocks of k 2 open and fill four at a time, on one parity of the IDs
    // from base to base + 63 and then on the other, inside the window. First
    // fragments of all 64 then find them closed.
    static task automatic history_sweep(int base, int first_parity);
      SenderBlock blocks [64];

      for (int pass = 0; pass < 2; pass++) begin
        int ids [$];
        for (int i = 0; i < 64; i++) begin
          if (i % 2 == (pass == 0 ? first_parity : 1 - first_parity)) ids.push_back(base + i);
        end
        for (int g = 0; g < ids.size(); g += 4) begin
          for (int b = g; b < g + 4 && b < ids.size(); b++) begin
            tx_send(ids[b], 0, 2, 1, 32);
            blocks[ids[b] - base] = make_block(ids[b], 2, 1, '{32}, table_current[RX]);
            rx_send(blocks[ids[b] - base], 0);
          end
          for (int b = g; b < g + 4 && b < ids.size(); b++) begin
            tx_send(ids[b], 1, 2, 1, 32);
            rx_send(blocks[ids[b] - base], 1);
          end
        end
        wait_sources();
      end

      for (int i = 0; i < 64; i++) begin
        tx_send(base + i, 0, 2, 1, 32);
        rx_send(blocks[i], 0);
      end
      wait_sources();
    endtask

    // Unknown IDs with every index against a spread of counts and rows
    static task automatic tag_sweep(int base);
      int counts [7] = '{0, 1, 2, 7, 13, 14, 15};
      int id;

      id = base;
      for (int index = 0; index < 16; index++) begin
        foreach (counts[c]) begin
          for (int rows = 0; rows < 4; rows++) begin
            logic [31:0] tag;
            tag = make_tag(id, index, counts[c], rows);
            if (!(index == 0 && tag_coded(tag))) begin
              tx_source.push(new_fragment(tag, 1 + (id % 40)), 0);
              if (!tag_coded(tag)) rx_source.push(new_fragment(tag, 1 + (id % 40)), 0);
            end
            id++;
          end
        end
      end
      wait_sources();
      drain();
    endtask

    // Parity of blocks that time out during a slow readout leaves in close
    // order. The k 2 block fills and frees its context, which the last block
    // takes, so that it closes after a block opened earlier in another context.
    static task automatic close_order(int base);
      set_timeout(TX, 300);
      tx_send(base, 0, 4, 2, 1024);
      tx_send(base + 1, 0, 2, 1, 32, 4);
      tx_send(base + 2, 0, 4, 1, 32, 12);
      tx_send(base + 3, 0, 4, 1, 32, 12);
      tx_send(base + 1, 1, 2, 1, 32);
      tx_send(base + 4, 0, 4, 1, 32, 12);
      wait_tx_source();
      ready_percent[0] = 25;
      while (tx_blocks.size() > 0) @(sample_event);
      drain();
      ready_percent[0] = 100;
      set_timeout(TX, 0);
    endtask

    // The block in context 3 times out before a newer block in context s,
    // with tx_out stalled, so both wait while the 32-beat parity of an older
    // block is read. Context 3 must be read first, for s from 0 to 2.
    static task automatic parity_queue_order(int base);
      drain();
      set_timeout(TX, 400);
      for (int s = 0; s < 3; s++) begin
        int id;
        id = base + 8 * s;
        for (int c = 0; c < 4; c++) tx_send(id + c, 0, 2, 1, 1024);
        tx_send(id + s, 1, 2, 1, 32);
        tx_send(id + 4, 0, 2, 1, 32, 40);
        wait_tx_source();
        wait_cycles(40);
        ready_percent[0] = 0;
        while (tx_blocks.size() > 0) @(sample_event);
        wait_cycles(20);
        ready_percent[0] = 100;
        drain();
      end
      set_timeout(TX, 0);
    endtask

    // ========================================================================
    // Test: resets
    // ========================================================================

    // A core reset of the sending end of a link. The far end loads table A
    // into its RX copy 1 and this end then commits A, which TX copy 1 holds
    // as the current copy. A core reset alone keeps both, so the blocks sent
    // after it still carry flag 30 = 1, and the far end solves them with A.
    // The first block goes out before the reset.
    static task automatic reset_sending_end(int base);
      table_t  next;
      table_t  far_copy [2];
      Fragment sent [$];

      next = random_table();
      far_copy = '{default_table(), next};
      load_table(TX, next);
      if (tx_copy != 1) fail("bench: TX copy 1 is not current after the first TX commit");
      far_capture = 1'b1;
      far_fragment.delete();
      for (int b = 0; b < 4; b++) begin
        if (b == 1) begin
          core_reset_assert();
          wait_cycles(6);
          core_reset_release();
          check_read(REG_STATUS, status_copies());
        end
        sent.delete();
        for (int j = 0; j < 3; j++) begin
          sent.push_back(new_fragment(make_tag(base + b, j, 3, 2), 256));
          tx_source.push(sent[j], 0);
        end
        wait_tx_source();
        drain();
        far_solve("core reset of the sending end", sent, 1, far_copy);
      end
      far_capture = 1'b0;
    endtask

    // A core reset of the receiving end. This end loads table A into RX
    // copy 1 and reads busy 0, while the far end has not committed and still
    // codes with the default table under flag 30 = 0. After a core reset
    // alone RX copy 0 still holds the default table, so data 1 is rebuilt
    // from Q as it was sent.
    static task automatic reset_receiving_end(int base);
      SenderBlock blocks [3];
      int         sender_copy;
      table_t     sender_table;

      sender_copy = rx_sender_copy;
      sender_table = rx_copy_table[sender_copy];
      load_table(RX, random_table());
      if (rx_loaded_copy == sender_copy) fail("bench: the RX commit loaded the copy that the far end uses");

      // the far end has not committed yet
      rx_sender_copy = sender_copy;
      table_current[RX] = sender_table;

      core_reset_assert();
      wait_cycles(6);
      core_reset_release();
      check_read(REG_STATUS, status_copies());
      set_timeout(RX, 300);
      for (int b = 0; b < 3; b++) begin
        blocks[b] = make_block(base + b, 3, 2, '{256}, sender_table);
        rx_send_block(blocks[b], 16'h4002);
      end
      wait_rx_closed();
      drain();
      check_read(REG_RX_COUNTERS + 4 * RX_REBUILT, 32'd3);
      for (int b = 0; b < 3; b++) check_rebuilt("core reset of the receiving end", blocks[b].fragment[1]);
    endtask

    // Loads and a core reset alone. In the first round both commits wait for
    // an open block's copy when the reset is asserted, and in the second
    // they are written while the core domain is in reset. Each load takes
    // place during the reset, busy reads 0 before the release, and the
    // blocks after it use the new tables.
    static task automatic reset_loads(int tx_base, int rx_base);
      SenderBlock  held;
      SenderBlock  block;
      logic [31:0] status;

      set_timeout(TX, 0);
      set_timeout(RX, 0);
      for (int round = 0; round < 2; round++) begin
        int tx_id;
        int rx_id;

        tx_id = tx_base + 8 * round;
        rx_id = rx_base + 8 * round;
        if (round == 0) begin
          tx_send(tx_id, 0, 3, 2, 64);
          held = make_block(rx_id, 3, 2, '{64}, table_current[RX]);
          rx_send(held, 0);
          wait_sources();

          // the second commit of each direction targets the open block's copy
          load_table(TX, random_table());
          load_table(RX, random_table());
          write_table(TX, random_table());
          commit(TX, 1'b0);
          write_table(RX, random_table());
          commit(RX, 1'b0);
          wait_cycles(40);
          read_value(REG_STATUS, status);
          if (status[1:0] !== 2'b11) fail($sformatf("STATUS %08h, both commits should wait for an open block", status));
          core_reset_assert();
          wait_cycles(4);
          wait_commit(TX);
          wait_commit(RX);
        end else begin
          core_reset_assert();
          wait_cycles(4);
          load_table(TX, random_table());
          load_table(RX, random_table());
        end
        core_reset_release();
        check_read(REG_STATUS, status_copies());

        set_timeout(RX, 300);
        tx_block(tx_id + 1, 3, 2, '{64});
        block = make_block(rx_id + 1, 3, 2, '{64}, table_current[RX]);
        rx_send_block(block, 16'h4002);
        wait_rx_closed();
        wait_tx_source();
        drain();
        check_rebuilt(round == 0 ? "load pending at a core reset" : "commit during a core reset", block.fragment[1]);
        set_timeout(RX, 0);
      end
    endtask

    // A cfg reset alone drops the loads that wait for open blocks' copies.
    // Busy reads 0 after the release, nothing is loaded when those blocks
    // close, and later blocks use the tables of before.
    static task automatic cfg_reset_pending(int tx_base, int rx_base);
      SenderBlock  held;
      SenderBlock  block;
      logic [31:0] status_before;
      logic [31:0] status;

      set_timeout(TX, 0);
      set_timeout(RX, 0);
      tx_send(tx_base, 0, 3, 2, 64);
      held = make_block(rx_base, 3, 2, '{64}, table_current[RX]);
      rx_send(held, 0);
      wait_sources();
      load_table(TX, random_table());
      load_table(RX, random_table());
      read_value(REG_STATUS, status_before);
      write_table(TX, random_table());
      commit(TX, 1'b0);
      write_table(RX, random_table());
      commit(RX, 1'b0);
      wait_cycles(40);
      read_value(REG_STATUS, status);
      if (status[1:0] !== 2'b11) fail($sformatf("STATUS %08h, both commits should wait for an open block", status));

      wait_cfg_drive();
      next_cfg_rst_n = 1'b0;
      model_cfg_reset();
      wait_cycles(10);
      cfg_reset_release();
      check_read(REG_STATUS, status_before);

      // the blocks that held the copies complete
      for (int j = 1; j < 3; j++) tx_send(tx_base, j, 3, 2, 64);
      rx_send(held, 1);
      rx_send(held, 2);
      wait_sources();
      drain();
      check_read(REG_STATUS, status_before);

      set_timeout(RX, 300);
      tx_block(tx_base + 1, 3, 2, '{64});
      block = make_block(rx_base + 1, 3, 2, '{64}, table_current[RX]);
      rx_send_block(block, 16'h4002);
      wait_rx_closed();
      wait_tx_source();
      drain();
      check_rebuilt("cfg reset with loads pending", block.fragment[1]);
    endtask

    // Both domains in reset at once, with TX copy 1 current, RX copy 1 last
    // loaded and a TX load pending. Every copy then holds the default table,
    // TX copy 0 is current, STATUS bit 5 reads 0 and the load is dropped.
    static task automatic both_resets(int tx_base, int rx_base);
      SenderBlock  blocks [2];
      logic [31:0] status;

      set_timeout(TX, 0);
      if (tx_copy != 0) load_table(TX, random_table());
      for (int i = 0; i < 2 && rx_loaded_copy != 1; i++) load_table(RX, random_table());
      tx_send(tx_base, 0, 3, 2, 64);
      wait_tx_source();
      load_table(TX, random_table());
      write_table(TX, random_table());
      commit(TX, 1'b0);
      wait_cycles(40);
      read_value(REG_STATUS, status);
      if (status[5:0] !== 6'b110001) fail($sformatf("bench: STATUS %08h before both resets, expected 00000031", status));

      // Both pins fall together, so the load is still pending when the core
      // domain sees the cfg reset. The cfg reset ends first, while the core
      // domain is still in reset.
      wait_cfg_drive();
      next_cfg_rst_n = 1'b0;
      model_cfg_reset();
      core_reset_assert(1'b1);
      wait_cycles(8);
      cfg_reset_release();
      wait_cycles(12);
      core_reset_release();
      check_read(REG_STATUS, 32'h0);
      check_table(REG_TX_COMMITTED, default_table());

      // the far end may name either RX copy, and both hold the default table
      set_timeout(RX, 300);
      tx_block(tx_base + 1, 3, 2, '{64});
      for (int copy = 0; copy < 2; copy++) begin
        rx_sender_copy = copy;
        blocks[copy] = make_block(rx_base + copy, 3, 2, '{64}, default_table());
        rx_send_block(blocks[copy], 16'h4002);
      end
      rx_sender_copy = 0;
      wait_rx_closed();
      wait_tx_source();
      drain();
      for (int copy = 0; copy < 2; copy++) check_rebuilt("both resets at once", blocks[copy].fragment[1]);
    endtask

    static task automatic test_resets();
      SenderBlock  block;
      Fragment     fragment;
      table_t      tx_table;
      table_t      rx_table;
      logic [31:0] status_before;
      logic [31:0] status;
      int          waited;
      int          tx_rest;
      int          rx_rest;

      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 60;

      // each end of a link from the power-up state, with a core reset alone
      reset_sending_end(16'h0680);
      reset_receiving_end(16'h0480);

      set_timeout(TX, 600);
      set_timeout(RX, 600);
      tx_table = random_table();
      rx_table = random_table();
      load_table(TX, tx_table);
      load_table(RX, rx_table);

      // core reset inside TX fragment 2 and RX fragment 1, with tx_out and
      // rx_out in mid-fragment
      ready_percent[0] = 50;
      ready_percent[1] = 50;
      tx_block(16'h0700, 4, 2, '{512});
      tx_block(16'h0701, 4, 2, '{512});
      rx_send(make_block(16'h07F0, 1, 0, '{512}, rx_table), 0);
      block = make_block(16'h0500, 3, 2, '{512}, rx_table);
      for (int j = 0; j < 3; j++) rx_send(block, j);
      rx_send(block, 14);
      rx_send(block, 15);
      block = make_block(16'h0501, 4, 2, '{512}, rx_table);
      rx_send_block(block, 16'h0004);
      // the reset is asserted at the cfg_clk edge at which both inputs are
      // seen in mid-fragment
      waited = 0;
      do begin
        wait_cfg_drive();
        waited++;
        if (waited > 1000) begin
          fail("RX traffic never reached the reset point");
          break;
        end
      end while (!(source_at(rx_source, 16'h0500, 1, 6) && tx_source.current != null && tx_source.beat > 0 &&
                   out_busy[0] && out_busy[1]));
      core_reset_assert(1'b1);
      tx_rest = tx_source.current == null ? 0 : tx_source.current.beats() - tx_source.beat;
      rx_rest = rx_source.current == null ? 0 : rx_source.current.beats() - rx_source.beat;
      if (tx_rest == 0 || tx_source.beat == 0 || rx_rest == 0 || rx_source.beat == 0)
        fail("bench: an input was between fragments at the reset");
      wait_cycles(4);
      read_value(REG_STATUS, status);
      if (status[2] !== 1'b1) fail($sformatf("STATUS %08h during a core reset", status));
      check_read(REG_TX_COUNTERS + 4 * TX_CLOSED_FILLED, 32'h0, SLVERR);
      check_write(REG_RX_COUNTERS, 32'h0, 4'hF, SLVERR);
      check_read(REG_TX_TIMEOUT, 32'd600);
      core_reset_release();
      check_read(REG_TX_COUNTERS + 4 * TX_CLOSED_FILLED, 32'h0);
      check_read(REG_STATUS, status_copies());
      check_read(REG_RX_TIMEOUT, 32'd600);
      check_table(REG_TX_COMMITTED, tx_table);
      check_table(REG_RX_SHADOW, rx_table);
      wait_rx_closed();
      wait_tx_source();
      ready_percent[0] = 100;
      ready_percent[1] = 100;
      drain();

      // only the rest of each interrupted fragment is dropped
      check_read(REG_TX_COUNTERS + 4 * TX_RESET_DROPPED, 32'(tx_rest));
      check_read(REG_RX_COUNTERS + 4 * RX_RESET_DROPPED, 32'(rx_rest));
      check_read(REG_RX_COUNTERS + 4 * RX_REBUILT, 32'd3);

      // After a core reset with both inputs idle, the first fragments are
      // taken whole, offered in the first cycle. RX block 0560 opens on its
      // fragment 0 and loses fragment 2.
      core_reset_assert();
      wait_cycles(6);
      tx_block(16'h0711, 4, 2, '{256});
      block = make_block(16'h0560, 4, 2, '{256}, rx_table);
      rx_send_block(block, 16'h0004);
      core_reset_release();
      check_read(REG_RX_COUNTERS + 4 * RX_CLOSED_TIMEOUT, 32'h0);
      tx_block(16'h0712, 3, 2, '{256, 64, 1});
      wait_rx_closed();
      wait_tx_source();
      drain();
      check_read(REG_TX_COUNTERS + 4 * TX_RESET_DROPPED, 32'h0);
      check_read(REG_RX_COUNTERS + 4 * RX_RESET_DROPPED, 32'h0);
      check_read(REG_TX_COUNTERS + 4 * TX_DATA_CODED, 32'd7);
      check_read(REG_TX_COUNTERS + 4 * TX_CLOSED_FILLED, 32'd2);
      check_read(REG_RX_COUNTERS + 4 * RX_DATA_FOLDED, 32'd3);
      check_read(REG_RX_COUNTERS + 4 * RX_REBUILT, 32'd1);

      // cfg reset in mid-traffic, with a write in progress
      read_value(REG_STATUS, status_before);
      tx_block(16'h0720, 4, 2, '{512});
      block = make_block(16'h0520, 4, 2, '{512}, rx_table);
      rx_send_block(block);
      wait_cycles(40);
      wait_cfg_drive();
      next_axil_awaddr = REG_TX_TIMEOUT;
      next_axil_awvalid = 1'b1;
      wait_cfg_drive();
      next_cfg_rst_n = 1'b0;
      next_axil_awvalid = 1'b0;
      model_cfg_reset();
      wait_cycles(10);
      cfg_reset_release();
      check_write(REG_RX_TIMEOUT, 32'd600, 4'hF, OKAY, 0, 1'b1);
      timeout_value[RX] = 600;
      check_read(REG_TX_TIMEOUT, 32'(TX_DEFAULT_TIMEOUT));
      check_read(REG_RX_TIMEOUT, 32'd600);
      check_table(REG_TX_SHADOW, default_table());
      check_table(REG_RX_COMMITTED, default_table());
      read_value(REG_STATUS, status);
      if (status[5:4] !== status_before[5:4]) fail($sformatf("STATUS %08h after a cfg reset, %08h before", status, status_before));

      // the core copies still hold the old tables
      block = make_block(16'h0530, 4, 2, '{400}, rx_table);
      rx_send_block(block, 16'h4002);
      tx_block(16'h0730, 3, 2, '{300});
      wait_rx_closed();
      wait_tx_source();
      drain();

      // and the next commit replaces them
      commit(TX);
      tx_block(16'h0731, 3, 2, '{300});
      wait_tx_source();
      drain();

      // Replays DMA_KEEPS_CUT (rx_tracker model): a core reset inside a rebuilt
      // fragment ends it without tlast, and the next rebuild starts at beat 0.
      ready_percent[2] = 30;
      block = make_block(16'h0540, 3, 2, '{1024}, table_current[RX]);
      rx_send_block(block, 16'h0002);
      waited = 0;
      while (!(out_busy[2] && out_beat[2] >= 4)) begin
        @(sample_event);
        waited++;
        if (waited > 4000) begin
          fail("rx_rebuild never reached the reset point");
          break;
        end
      end
      core_reset_assert();
      wait_cycles(5);
      core_reset_release();
      ready_percent[2] = 100;
      rx_send(make_block(16'h07F1, 1, 0, '{64}, table_current[RX]), 0);
      block = make_block(16'h0541, 3, 2, '{1024}, table_current[RX]);
      rx_send_block(block, 16'h0002);
      wait_rx_closed();
      drain();

      // The first coded TX fragment after that reset is an index 0 after
      // flag 28. It opens nothing but sets H, so block 0790 is behind the
      // window and only block 0801 opens.
      fragment = new_fragment(make_tag(16'h07F2, 0, 1, 0), 32);
      fragment.continues = 1'b1;
      tx_source.push(fragment, 0);
      tx_send(16'h0800, 0, 1, 1, 32);
      tx_send(16'h0790, 0, 1, 1, 32);
      tx_send(16'h0801, 0, 1, 1, 32);
      wait_tx_source();
      drain();
      check_read(REG_TX_COUNTERS + 4 * TX_UNCODED, 32'd2);
      check_read(REG_TX_COUNTERS + 4 * TX_CLOSED_FILLED, 32'd1);

      // loads around a core reset and a cfg reset, and both resets at once
      reset_loads(16'h0880, 16'h0580);
      cfg_reset_pending(16'h0890, 16'h0590);
      both_resets(16'h08C0, 16'h05C0);

      // every output was cut once and went on with a flagged first beat
      for (int s = 0; s < 3; s++) begin
        if (out_cut_count[s] == 0)
          fail($sformatf("bench: no core reset found %s in mid-fragment", out_name[s]));
        else if (out_cut_flagged[s] != out_cut_count[s])
          fail($sformatf("%s: %0d fragments cut by a core reset, %0d followed by a beat with flag 29", out_name[s],
                         out_cut_count[s], out_cut_flagged[s]));
      end
    endtask

    // ========================================================================
    // Test: registers
    // ========================================================================

    static task automatic test_registers();
      logic [11:0] unmapped [$];
      table_t      first_table;
      table_t      second_table;
      SenderBlock  blocks [5];
      logic [31:0] status;
      logic [31:0] value;

      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 70;

      // reset values
      check_read(REG_ID, ID_VALUE);
      check_read(REG_CONTROL, 32'h0);
      check_read(REG_STATUS, 32'h0);
      check_read(REG_TX_TIMEOUT, 32'(TX_DEFAULT_TIMEOUT));
      check_read(REG_RX_TIMEOUT, 32'(RX_DEFAULT_TIMEOUT));
      check_table(REG_TX_SHADOW, default_table());
      check_table(REG_RX_SHADOW, default_table());
      check_table(REG_TX_COMMITTED, default_table());
      check_table(REG_RX_COMMITTED, default_table());
      check_read(REG_RX_SHADOW + 12, 32'h0000_87CD);

      // unmapped addresses
      unmapped = '{12'h018, 12'h01C, 12'h060, 12'h07C, 12'h0FC, 12'h11C, 12'h13C, 12'h168, 12'h200, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        check_read(unmapped[i], 32'h0, DECERR);
        check_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
      end

      // read-only registers ignore writes
      check_write(REG_ID, 32'h0, 4'hF, OKAY);
      check_read(REG_ID, ID_VALUE);
      check_write(REG_CAPABILITY, 32'h0, 4'hF, OKAY);
      check_read(REG_CAPABILITY, CAPABILITY_FIXED | 32'(rebuild_lanes));
      check_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
      check_read(REG_STATUS, 32'h0);
      check_write(REG_TX_COMMITTED + 4, 32'h0, 4'hF, OKAY);
      check_table(REG_TX_COMMITTED, default_table());
      check_write(REG_RX_COUNTERS + 4 * RX_LATE, 32'h1234, 4'hF, OKAY);
      check_write(REG_CONTROL, 32'h0);
      check_read(REG_CONTROL, 32'h0);

      // strobes and channel order
      check_write(REG_TX_TIMEOUT, 32'h0000_1234);
      check_read(REG_TX_TIMEOUT, 32'h0000_1234);
      check_write(REG_TX_TIMEOUT, 32'h0000_5678, 4'b0010);
      check_read(REG_TX_TIMEOUT, 32'h0000_5634);
      check_write(REG_RX_TIMEOUT, 32'h0000_00AB, 4'b0001, OKAY, 1);
      check_read(REG_RX_TIMEOUT, 32'h0000_12AB);
      check_write(REG_RX_TIMEOUT, 32'h0000_2200, 4'b0010, OKAY, 2);
      check_read(REG_RX_TIMEOUT, 32'h0000_22AB);
      check_write(REG_TX_SHADOW + 4, 32'hA1B2_C3D4, 4'b0101);
      check_read(REG_TX_SHADOW + 4, 32'h80B2_20D4);
      check_write(REG_TX_SHADOW + 4, 32'hA1B2_C3D4, 4'b1010);
      check_read(REG_TX_SHADOW + 4, 32'hA1B2_C3D4);
      check_write(REG_RX_SHADOW + 12, 32'hFFFF_FFFF);
      check_read(REG_RX_SHADOW + 12, 32'h0000_FFFF);
      check_write(REG_RX_SHADOW + 12, 32'h0000_87CD);
      check_write(REG_TX_SHADOW + 4, 32'h8040_2010);

      // a read and a write of one register in the same cycle
      begin
        int          order_seen;
        logic [31:0] read_data;
        bit          address_done;
        bit          data_done;
        bit          read_done;
        longint      write_cycle;
        longint      read_cycle;
        int          waited;

        address_done = 1'b0;
        data_done = 1'b0;
        read_done = 1'b0;
        write_cycle = -1;
        read_cycle = -1;
        waited = 0;
        wait_cfg_drive();
        next_axil_awaddr = REG_TX_TIMEOUT;
        next_axil_awvalid = 1'b1;
        next_axil_wdata = 32'h0000_0777;
        next_axil_wstrb = 4'hF;
        next_axil_wvalid = 1'b1;
        next_axil_araddr = REG_TX_TIMEOUT;
        next_axil_arvalid = 1'b1;
        while (!(address_done && data_done && read_done) && waited < 50) begin
          wait_cfg_sample();
          if (next_axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
          if (next_axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
          if (next_axil_arvalid && axil_arready === 1'b1) begin
            read_done = 1'b1;
            read_cycle = cycle;
          end
          if (address_done && data_done && write_cycle < 0) write_cycle = cycle;
          waited++;
          wait_cfg_drive();
          if (address_done) next_axil_awvalid = 1'b0;
          if (data_done) next_axil_wvalid = 1'b0;
          if (read_done) next_axil_arvalid = 1'b0;
          axil_write_pending = address_done && data_done;
          axil_read_pending = read_done;
        end
        next_axil_bready = 1'b1;
        next_axil_rready = 1'b1;
        waited = 0;
        order_seen = 0;
        while (order_seen != 3 && waited < 50) begin
          wait_cfg_sample();
          if (axil_bvalid === 1'b1) begin
            if (axil_bresp !== OKAY) fail("same-cycle write got an error response");
            order_seen |= 1;
          end
          if (axil_rvalid === 1'b1) begin
            read_data = axil_rdata;
            order_seen |= 2;
          end
          waited++;
          wait_cfg_drive();
          if (order_seen[0]) begin
            next_axil_bready = 1'b0;
            axil_write_pending = 1'b0;
          end
          if (order_seen[1]) begin
            next_axil_rready = 1'b0;
            axil_read_pending = 1'b0;
          end
        end
        next_axil_bready = 1'b0;
        next_axil_rready = 1'b0;
        if (order_seen != 3) fail("same-cycle read and write did not both complete");
        else if (read_cycle <= write_cycle && read_data !== 32'h0000_5634)
          fail($sformatf("read in the cycle of the write gave %08h, expected the old 00005634", read_data));
        else if (read_data !== 32'h0000_5634 && read_data !== 32'h0000_0777)
          fail($sformatf("read beside a write gave %08h", read_data));
        check_read(REG_TX_TIMEOUT, 32'h0000_0777);
      end

      // commit copies the shadow only when asked
      first_table = random_table();
      second_table = random_table();
      set_timeout(TX, 0);
      set_timeout(RX, 1200);
      write_table(TX, first_table);
      check_table(REG_TX_COMMITTED, default_table());

      // TX commit against open blocks: two on the default table, two on the first
      tx_send(16'h0800, 0, 3, 2, 256);
      tx_send(16'h0801, 0, 3, 2, 256);
      wait_tx_source();
      commit(TX);
      check_table(REG_TX_COMMITTED, first_table);
      tx_send(16'h0802, 0, 3, 2, 256);
      tx_send(16'h0803, 0, 3, 2, 256);
      wait_tx_source();
      write_table(TX, second_table);
      commit(TX, 1'b0);
      wait_cycles(60);
      read_value(REG_STATUS, status);
      if (!status[0]) fail("TX commit not pending while both table copies are in use");

      // while TX is busy its shadow and commit bit refuse writes, and a
      // commit of both directions commits neither
      write_table(TX, random_table(), SLVERR);
      check_table(REG_TX_SHADOW, second_table);
      commit(TX, 1'b0, SLVERR);
      check_table(REG_TX_COMMITTED, second_table);
      write_table(RX, first_table);
      check_write(REG_CONTROL, 32'h7, 4'hF, SLVERR);
      check_table(REG_RX_COMMITTED, default_table());
      read_value(REG_STATUS, status);
      if (status[1:0] !== 2'b01) fail($sformatf("STATUS %08h, only TX should be busy", status));
      for (int j = 1; j < 3; j++) begin
        tx_send(16'h0800, j, 3, 2, 256);
        tx_send(16'h0801, j, 3, 2, 256);
      end
      wait_tx_source();
      wait_commit(TX);
      check_table(REG_TX_COMMITTED, second_table);
      for (int j = 1; j < 3; j++) begin
        tx_send(16'h0802, j, 3, 2, 256);
        tx_send(16'h0803, j, 3, 2, 256);
      end
      tx_block(16'h0804, 3, 2, '{256});
      wait_tx_source();

      // RX commit against open blocks, each with a rebuild through Q
      write_table(RX, first_table);
      for (int b = 0; b < 2; b++) begin
        blocks[b] = make_block(16'h0900 + b, 3, 2, '{256}, table_current[RX]);
        rx_send_block(blocks[b], 16'h4002);
      end
      wait_sources();
      commit(RX);
      for (int b = 2; b < 4; b++) begin
        blocks[b] = make_block(16'h0900 + b, 3, 2, '{256}, table_current[RX]);
        rx_send_block(blocks[b], 16'h4001);
      end
      wait_sources();
      write_table(RX, second_table);
      commit(RX, 1'b0);
      // the same refusals while RX is busy
      write_table(RX, random_table(), SLVERR);
      check_table(REG_RX_SHADOW, second_table);
      commit(RX, 1'b0, SLVERR);
      check_table(REG_RX_COMMITTED, second_table);
      write_table(TX, first_table);
      check_write(REG_CONTROL, 32'h3, 4'hF, SLVERR);
      check_table(REG_TX_COMMITTED, second_table);
      read_value(REG_STATUS, status);
      if (status[1:0] !== 2'b10) fail($sformatf("STATUS %08h, only RX should be busy", status));
      if (rx_find(16'h0900) == null && rx_find(16'h0901) == null)
        fail("bench: the blocks that hold the RX load closed before the refusals were checked");
      for (int poll = 0; poll < 3; poll++) begin
        wait_cycles(80);
        read_value(REG_STATUS, status);
        if (!status[1]) fail("RX commit not pending while both table copies are in use");
      end
      while (rx_find(16'h0900) != null || rx_find(16'h0901) != null) @(drive_event);
      wait_commit(RX);
      blocks[4] = make_block(16'h0904, 3, 2, '{256}, table_current[RX]);
      rx_send_block(blocks[4], 16'h4004);
      wait_rx_closed();
      drain();
      check_counters();

      // core reset alone: cfg side served, core side refused
      core_reset_assert();
      wait_cycles(2);
      read_value(REG_STATUS, status);
      if (status[2] !== 1'b1) fail($sformatf("STATUS %08h during a core reset", status));
      check_read(REG_TX_COUNTERS + 4 * TX_DATA_CODED, 32'h0, SLVERR);
      check_read(REG_RX_COUNTERS + 4 * RX_REBUILT, 32'h0, SLVERR);
      check_write(REG_TX_COUNTERS, 32'h0, 4'hF, SLVERR);
      check_read(REG_TX_TIMEOUT, 32'(timeout_value[TX]));
      check_table(REG_RX_COMMITTED, second_table);
      core_reset_release();
      check_read(REG_RX_COUNTERS + 4 * RX_DATA_FOLDED, 32'h0);
      check_read(REG_STATUS, status_copies());

      // counters again after the reset
      set_timeout(TX, 500);
      tx_block(16'h0810, 3, 2, '{100});
      tx_send(16'h0811, 0, 3, 2, 100);
      blocks[0] = make_block(16'h0910, 4, 2, '{128}, table_current[RX]);
      rx_send_block(blocks[0], 16'h0008);
      rx_send(blocks[0], 0);
      wait_rx_closed();
      wait_tx_source();
    endtask

    // ========================================================================
    // Test: host
    // ========================================================================

    static task automatic test_host();
      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 100;
      wait_cycles(300);
      host_percent = 75;
      wait_cycles(1200);

      host_percent = 90;
      set_timeout(RX, 500);
      for (int b = 0; b < 3; b++) tx_block(16'h0A00 + b, 4, 2, '{1024});
      for (int b = 0; b < 3; b++)
        rx_send_block(make_block(16'h0B00 + b, 4, 2, '{1024}, table_current[RX]), b == 1 ? 16'h0002 : 16'h0000);
      wait_sources();
      wait_rx_closed();
    endtask

    // ========================================================================
    // Test: short
    // ========================================================================

    static task automatic test_short();
      SenderBlock block;
      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 50;
      set_timeout(RX, 400);

      // long blocks in every slot, then short and odd ones reusing them
      for (int b = 0; b < 4; b++) tx_block(16'h0C00 + b, 2, 2, '{1024});
      tx_block(16'h0C04, 4, 2, '{1, 33, 40, 7});
      tx_block(16'h0C05, 3, 2, '{65, 992, 150});
      tx_block(16'h0C06, 5, 2, '{1});
      tx_block(16'h0C07, 2, 1, '{40});
      tx_block(16'h0C08, 3, 2, '{96, 32, 160});

      for (int b = 0; b < 4; b++) rx_send_block(make_block(16'h0D00 + b, 2, 2, '{1024}, table_current[RX]));
      wait_rx_closed();
      block = make_block(16'h0D04, 4, 2, '{1, 33, 40, 7}, table_current[RX]);
      rx_send_block(block, 16'h0004);
      block = make_block(16'h0D05, 3, 2, '{65, 992, 150}, table_current[RX]);
      rx_send_block(block, 16'h0005);
      block = make_block(16'h0D06, 5, 2, '{1}, table_current[RX]);
      rx_send_block(block, 16'h4010);
      wait_rx_closed();

      // the reference model's worked block, both directions
      if (vector_loaded) begin
        Fragment fragment;
        for (int j = 0; j < 3; j++) begin
          fragment = new_fragment(make_tag(16'h0C10, j, 3, 2), vector_data[j].size());
          for (int i = 0; i < vector_data[j].size(); i++) fragment.data[i] = vector_data[j][i];
          tx_source.push(fragment, 0);
        end
        block = make_block(16'h0D10, 3, 2, '{40, 64, 7}, default_table());
        for (int j = 0; j < 3; j++) begin
          for (int i = 0; i < vector_data[j].size(); i++) block.fragment[j].data[i] = vector_data[j][i];
        end
        for (int i = 0; i < 64; i++) begin
          block.fragment[14].data[i] = i < vector_p.size() ? vector_p[i] : 8'h00;
          block.fragment[15].data[i] = i < vector_q.size() ? vector_q[i] : 8'h00;
        end
        load_table(RX, default_table());
        rx_send_block(block, 16'h4001);
        wait_sources();
        wait_rx_closed();
      end
      wait_tx_source();

      // parity of four slots of different lengths, each fill followed at once
      // by the next fragment
      tx_parity_tails(16'h0C20, 2, '{1, 2, 3, 5}, '{1, 1, 2, 2}, '{3, 1, 0, 2});
      tx_parity_tails(16'h0C28, 1, '{2, 1, 5, 3}, '{2, 1, 3, 1}, '{0, 2, 3, 1});
      tx_parity_tails(16'h0C30, 2, '{4, 3, 1, 2}, '{3, 2, 1, 2}, '{1, 3, 2, 0});
      tx_send(16'h0C38, 0, 1, 2, 96);
      tx_send(16'h0C39, 0, 1, 1, 32);
      wait_tx_source();

      // a complete block frees its context while its last write is in flight,
      // and a new block of two beats takes that context back to back
      begin
        SenderBlock open_blocks [4];
        for (int b = 0; b < 4; b++) begin
          open_blocks[b] = make_block(16'h0D20 + b, 2, 1, '{64}, table_current[RX]);
          rx_send(open_blocks[b], 0);
        end
        block = make_block(16'h0D24, 3, 1, '{96, 64, 96}, table_current[RX]);
        rx_send(open_blocks[1], 1);
        rx_send(block, 0);
        rx_send(block, 2);
        rx_send(block, 14);
        for (int b = 0; b < 4; b++) begin
          if (b != 1) rx_send(open_blocks[b], 1);
        end
        wait_rx_closed();
      end
    endtask

    // Blocks of k 2 open in four slots with the given longest fragments in
    // beats, then fill in the given order with fill fragments of the given beats
    static task automatic tx_parity_tails(int first_id, int rows, int longest [4], int fill_beats [4], int order [4]);
      wait_tx_source();
      for (int b = 0; b < 4; b++) begin
        int opening_beats;
        opening_beats = fill_beats[b] >= longest[b] ? 1 : longest[b];
        tx_send(first_id + b, 0, 2, rows, 32 * opening_beats);
      end
      foreach (order[i]) tx_send(first_id + order[i], 1, 2, rows, 32 * fill_beats[order[i]] - 5);
      wait_tx_source();
    endtask

    // ========================================================================
    // Test: link
    // ========================================================================

    // rx_in is fed by a link that cannot pause, at its 0.977 rate, through a
    // MAC buffer in the bench. The loopback part carries a live table change
    // from TX to RX; the other parts close lossy blocks together.
    static task automatic test_link();
      timeout_defaults(16'h0E80);
      eviction_in_flight(16'h0EC0);
      rx_source.pace = 3;
      live_table_change(16'h1000);
      rx_source.backlog_max = 0;
      timeouts_together(16'h1100);
      report_backlog("four blocks timing out together");
      rx_source.backlog_max = 0;
      evictions_together(16'h1200);
      report_backlog("four blocks evicted one after the other");
      eviction_sprayed();
    endtask

    static task automatic report_backlog(string scenario);
      $display("MAC buffer, %s: largest backlog %0d beats, buffer %0d beats", scenario, rx_source.backlog_max, MAC_BUFFER);
      if (rx_source.backlog_max > MAC_BUFFER)
        fail($sformatf("MAC buffer overflows with %s: %0d beats waiting, %0d fit", scenario, rx_source.backlog_max,
                       MAC_BUFFER));
    endtask

    // Blocks closed by the TX timer go round to RX with both timeouts at
    // their reset values, each without data 1. Their parity reaches rx_in
    // 0 to 400 cycles after it leaves tx_out, and data 1 must be rebuilt from P.
    static task automatic timeout_defaults(int base);
      int         delays [4] = '{0, 150, 300, 400};
      SenderBlock blocks [4];

      check_read(REG_TX_TIMEOUT, 32'(TX_DEFAULT_TIMEOUT));
      check_read(REG_RX_TIMEOUT, 32'(RX_DEFAULT_TIMEOUT));
      loopback = 1'b1;
      for (int b = 0; b < 4; b++) begin
        blocks[b] = new();
        blocks[b].id = base + b;
        blocks[b].k = 5;
        blocks[b].h = 2;
        for (int j = 0; j < 3; j++) begin
          blocks[b].fragment[j] = new_fragment(make_tag(base + b, j, 5, 2), 256);
          tx_source.push(blocks[b].fragment[j], 0);
        end
        rx_sender[base + b] = blocks[b];
        loop_lost[base + b] = 16'h0002;
        loop_parity_delay[base + b] = delays[b];
      end
      wait_tx_source();
      while (tx_blocks.size() > 0) @(sample_event);
      wait_rx_closed();
      drain();
      loopback = 1'b0;
      for (int b = 0; b < 4; b++)
        check_rebuilt($sformatf("default timeouts, parity %0d cycles late", delays[b]), blocks[b].fragment[1]);
    endtask

    // Five TX blocks go round to RX in the order A0 B0 C0 D0 B1 B2 B3 E0 A1
    // A2 A3 C1-C3 D1-D3 E1-E3, losing A2 and B2. B fills at B3 and its parity
    // follows, so E0 finds B finished and A still arriving. B must be evicted
    // and rebuilt at once, and A rebuilt when its timer expires.
    static task automatic eviction_in_flight(int base);
      int         order_block [20] = '{0, 1, 2, 3, 1, 1, 1, 4, 0, 0, 0, 2, 2, 2, 3, 3, 3, 4, 4, 4};
      int         order_index [20] = '{0, 0, 0, 0, 1, 2, 3, 0, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3};
      SenderBlock blocks [5];
      RxBlock     opened;
      longint     deadline;
      int         waited;

      set_timeout(TX, 'h1000);
      set_timeout(RX, 'h1000);
      loopback = 1'b1;
      for (int b = 0; b < 5; b++) begin
        blocks[b] = new();
        blocks[b].id = base + b;
        blocks[b].k = 4;
        blocks[b].h = 2;
        for (int j = 0; j < 4; j++) blocks[b].fragment[j] = new_fragment(make_tag(base + b, j, 4, 2), 256);
        rx_sender[base + b] = blocks[b];
      end
      loop_lost[base] = 16'h0004;
      loop_lost[base + 1] = 16'h0004;
      for (int i = 0; i < 20; i++) begin
        Fragment fragment;
        fragment = blocks[order_block[i]].fragment[order_index[i]];
        fragment.continues = i < 19 && order_index[i + 1] != 0;
        tx_source.push(fragment, 0);
      end

      // B must be rebuilt before its RX timer expires
      waited = 0;
      do begin
        @(sample_event);
        opened = rx_find(base + 1);
        waited++;
      end while (opened == null && waited < 2000);
      if (opened == null) begin
        fail($sformatf("RX block %04h never opened", base + 1));
        return;
      end
      deadline = opened.open_cycle + timeout_value[RX];
      wait_tx_source();
      while (tx_blocks.size() > 0) @(sample_event);
      wait_rx_closed();
      drain();
      loopback = 1'b0;
      check_rebuilt("eviction with four blocks in flight", blocks[1].fragment[2], deadline);
      check_rebuilt("eviction with four blocks in flight", blocks[0].fragment[2]);
    endtask

    // Five blocks sprayed over the link, from both domains' reset state:
    // A (k 5) and B to E (k 4), h 2, 8-beat fragments, losing A2 and B2.
    // One beat is offered in every cycle, counted from A0:
    //   0 A0, 8 B0, 16 A1, 24 B1, 32 B3, 40 A P, 48 A Q, 56 B P, 64 B Q,
    //   72 C0, 80 D0, 88 E0, then A3, A4 and C, D and E with parity first.
    // E0 finds A with both rows but three fragments still on the way, and B
    // missing only B2 with both rows. B must be evicted and B2 rebuilt
    // within the eviction stall, A must stay open so that A3 and A4 are
    // folded, and A2 is rebuilt when A's timer expires.
    static task automatic eviction_sprayed();
      // decimal IDs 18000 to 18004
      localparam int FIRST_ID = 18000;
      // The eviction stall of one 8-beat loss is 29 cycles
      localparam int STALL_BOUND = 100;
      int         order_block [29] = '{0, 1, 0, 1, 1, 0, 0, 1, 1, 2, 3, 4, 0, 0,
                                       2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4};
      int         order_index [29] = '{0, 0, 1, 1, 3, 14, 15, 14, 15, 0, 0, 0, 3, 4,
                                       14, 15, 1, 2, 3, 14, 15, 1, 2, 3, 14, 15, 1, 2, 3};
      int         counts [5] = '{5, 4, 4, 4, 4};
      int         expected [RX_COUNTERS] = '{19, 10, 0, 0, 3, 1, 1, 2, 0, 0};
      SenderBlock blocks [5];
      RxBlock     opened;
      longint     first_cycle;
      longint     last_open;
      int         waited;

      drain();
      rx_source.pace = 0;

      // both domains reset together
      wait_cfg_drive();
      next_core_rst_n = 1'b0;
      next_cfg_rst_n = 1'b0;
      model_cfg_reset();
      model_core_reset();
      wait_cycles(8);
      wait_cfg_drive();
      next_core_rst_n = 1'b1;
      next_cfg_rst_n = 1'b1;
      core_ready_cycle = cycle + 2;
      cfg_ready_cycle = cycle + 4;
      host_quiet = 6;
      wait_cycles(12);
      check_read(REG_TX_TIMEOUT, 32'(TX_DEFAULT_TIMEOUT));
      check_read(REG_RX_TIMEOUT, 32'(RX_DEFAULT_TIMEOUT));
      check_table(REG_RX_COMMITTED, default_table());
      rx_sender_copy = 0;

      for (int b = 0; b < 5; b++) begin
        blocks[b] = make_block(FIRST_ID + b, counts[b], 2, '{256}, default_table());
        rx_out_class.delete(16 * (FIRST_ID + b) + 3);
        rx_out_class.delete(16 * (FIRST_ID + b) + 4);
      end
      foreach (order_block[i]) rx_send(blocks[order_block[i]], order_index[i]);

      // acceptance of A0 and E0
      waited = 0;
      first_cycle = -1;
      last_open = -1;
      while (last_open < 0 && waited < 1000) begin
        @(sample_event);
        opened = rx_find(FIRST_ID);
        if (opened != null && first_cycle < 0) first_cycle = opened.open_cycle;
        opened = rx_find(FIRST_ID + 4);
        if (opened != null) last_open = opened.open_cycle;
        waited++;
      end
      if (first_cycle < 0 || last_open < 0) begin
        fail("sprayed eviction: blocks A and E never opened");
        return;
      end
      if (last_open - first_cycle != 88)
        fail($sformatf("bench: sprayed eviction, E0 accepted %0d cycles after A0, the sequence needs 88",
                       last_open - first_cycle));

      wait_rx_closed();
      drain();
      if (rebuilt_cycle.exists(16 * (FIRST_ID + 1) + 2))
        $display("sprayed eviction: E0 accepted in cycle %0d, B2 rebuilt %0d cycles later", last_open,
                 rebuilt_cycle[16 * (FIRST_ID + 1) + 2] - last_open);
      check_rebuilt("sprayed eviction", blocks[1].fragment[2], last_open + STALL_BOUND);
      check_rebuilt("sprayed eviction", blocks[0].fragment[2]);
      for (int j = 3; j < 5; j++) begin
        int key;
        key = 16 * FIRST_ID + j;
        if (!rx_out_class.exists(key))
          fail($sformatf("sprayed eviction: block %04h index %0d never left rx_out", FIRST_ID, j));
        else if (rx_out_class[key] != CLASS_OPEN)
          fail($sformatf("sprayed eviction: block %04h index %0d left rx_out in class %0d, expected open (1)", FIRST_ID,
                         j, rx_out_class[key]));
      end
      for (int i = 0; i < RX_COUNTERS; i++)
        check_read(REG_RX_COUNTERS + 12'(4 * i), 32'(expected[i]));
    endtask

    // Eight TX blocks go round to RX, each losing two data fragments. RX
    // loads the new table into the copy that TX loads next, then TX commits
    // while its blocks flow. Blocks on both tables are rebuilt as sent.
    static task automatic live_table_change(int base);
      table_t      next;
      int          waited;
      logic [31:0] rebuilt_before;
      logic [31:0] rebuilt;

      set_timeout(TX, 0);
      set_timeout(RX, 0);
      read_value(REG_RX_COUNTERS + 4 * RX_REBUILT, rebuilt_before);
      loopback = 1'b1;
      for (int b = 0; b < 8; b++) begin
        SenderBlock reference;
        reference = new();
        reference.id = base + b;
        reference.k = 6;
        reference.h = 2;
        for (int j = 0; j < 6; j++) begin
          reference.fragment[j] = new_fragment(make_tag(base + b, j, 6, 2), 96 + 32 * ((b + j) % 6));
          tx_source.push(reference.fragment[j], 0);
        end
        rx_sender[base + b] = reference;
        loop_lost[base + b] = (16'h1 << (b % 6)) | (16'h1 << ((b + 3) % 6));
      end

      waited = 0;
      while (tx_find(base + 2) == null && waited < 4000) begin
        @(sample_event);
        waited++;
      end
      if (rx_sender_copy != tx_copy) fail("bench: RX and TX do not start on the same copy");
      next = random_table();
      write_table(RX, next);
      commit(RX);
      write_table(TX, next);
      commit(TX);
      wait_tx_source();
      while (tx_expect.size() > 0 || tx_parity.items.size() > 0 || out_busy[0]) @(sample_event);
      if (!loop_copy_seen[0] || !loop_copy_seen[1])
        fail("bench: the table change did not fall between the looped blocks");

      // the last four close by timeout
      set_timeout(RX, 200);
      wait_rx_closed();
      drain();
      set_timeout(RX, 0);
      loopback = 1'b0;
      read_value(REG_RX_COUNTERS + 4 * RX_REBUILT, rebuilt);
      if (rebuilt - rebuilt_before !== 32'd16)
        fail($sformatf("RX_REBUILT %0d after the looped blocks, expected %0d", rebuilt, rebuilt_before + 16));
      check_read(REG_RX_COUNTERS + 4 * RX_UNRECOVERABLE, 32'h0);
    endtask

    // Passthrough fragments keep the link busy without taking a context
    static function automatic void link_filler(int id, int count);
      for (int i = 0; i < count; i++) rx_send(make_block(id + i, 1, 0, '{1024}, table_current[RX]), 0);
    endfunction

    // Four blocks of 32-beat fragments that each miss two open within a few
    // cycles, on one-beat first fragments, and time out two cycles apart
    // while passthrough traffic fills the link
    static task automatic timeouts_together(int base);
      SenderBlock  blocks [4];
      logic [15:0] lost [4] = '{16'h0028, 16'h0006, 16'h0090, 16'h0042};

      drain();
      set_timeout(RX, 1400);
      for (int b = 0; b < 4; b++) blocks[b] = make_block(base + b, 8, 2, '{32, 1024, 1024, 1024, 1024, 1024, 1024, 1024},
                                                        table_current[RX]);
      for (int b = 0; b < 4; b++) rx_send(blocks[b], 0);
      for (int j = 1; j < 8; j++) begin
        for (int b = 0; b < 4; b++) if (!lost[b][j]) rx_send(blocks[b], j);
      end
      for (int b = 0; b < 4; b++) begin
        rx_send(blocks[b], 14);
        rx_send(blocks[b], 15);
      end
      link_filler(base + 16, 40);
      wait_rx_closed();
      drain();
      set_timeout(RX, 0);
    endtask

    // Four blocks that each miss two 32-beat fragments are evicted one after
    // the other by the first fragments of four new blocks
    static task automatic evictions_together(int base);
      SenderBlock  blocks [4];
      SenderBlock  newer [4];
      logic [15:0] lost [4] = '{16'h0011, 16'h0082, 16'h0024, 16'h0048};

      drain();
      set_timeout(RX, 0);
      for (int b = 0; b < 4; b++) blocks[b] = make_block(base + b, 8, 2, '{1024}, table_current[RX]);
      for (int b = 0; b < 4; b++) newer[b] = make_block(base + 8 + b, 2, 1, '{1024}, table_current[RX]);
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < 4; b++) if (!lost[b][j]) rx_send(blocks[b], j);
      end
      for (int b = 0; b < 4; b++) begin
        rx_send(blocks[b], 14);
        rx_send(blocks[b], 15);
      end
      for (int b = 0; b < 4; b++) rx_send(newer[b], 0);
      for (int b = 0; b < 4; b++) rx_send(newer[b], 1);
      link_filler(base + 16, 20);
      wait_rx_closed();
      drain();
    endtask

    // ========================================================================
    // Test: backpressure
    // ========================================================================

    static task automatic test_backpressure();
      SenderBlock blocks [8];
      logic [15:0] lost [4] = '{16'h0002, 16'h4001, 16'h0009, 16'h8004};

      host_used = 1'b1;
      host_enable = 1'b1;
      host_percent = 70;
      ready_percent = '{60, 50, 40};
      tx_source.pace = 2;
      tx_source.valid_percent = 85;
      rx_source.pace = 2;
      rx_source.valid_percent = 85;
      set_timeout(TX, 0);
      set_timeout(RX, 0);
      load_table(RX, random_table());

      for (int b = 0; b < 6; b++) begin
        int lengths [$];
        for (int j = 0; j < 4; j++) lengths.push_back($urandom_range(1024, 1));
        tx_block(16'h0E00 + b, 4, 2, lengths);
      end

      // four lossy blocks open, each evicted by a complete one
      for (int b = 0; b < 8; b++) begin
        int lengths [$];
        for (int j = 0; j < 4; j++) lengths.push_back($urandom_range(1024, 1));
        blocks[b] = make_block(16'h0F00 + b, 4, 2, lengths, table_current[RX]);
      end
      for (int b = 0; b < 4; b++) rx_send_block(blocks[b], lost[b]);
      for (int b = 4; b < 8; b++) rx_send(blocks[b], 0);
      for (int b = 4; b < 8; b++) begin
        for (int j = 1; j < 4; j++) rx_send(blocks[b], j);
        rx_send(blocks[b], 14);
      end
      wait_sources();
      wait_rx_closed();
      axil_ready_percent = 40;
    endtask
  endclass

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    void'($urandom(seed));

    gf_setup();
    check_gf_vectors();
    check_block_vector();
    Scenario::start_run();

    if (test_name == "workload") Scenario::test_workload();
    else if (test_name == "idle") Scenario::test_idle();
    else if (test_name == "quarter") Scenario::test_quarter();
    else if (test_name == "loss") Scenario::test_loss();
    else if (test_name == "unrecoverable") Scenario::test_unrecoverable();
    else if (test_name == "ordering") Scenario::test_ordering();
    else if (test_name == "resets") Scenario::test_resets();
    else if (test_name == "registers") Scenario::test_registers();
    else if (test_name == "host") Scenario::test_host();
    else if (test_name == "short") Scenario::test_short();
    else if (test_name == "backpressure") Scenario::test_backpressure();
    else if (test_name == "link") Scenario::test_link();
    else fail($sformatf("unknown test %s", test_name));

    Scenario::finish_run();
  end

endmodule
