// SDR SDRAM model, 4 banks x 4,096 rows x 512 columns x 32 bits, with command timing checks.
`timescale 1ns / 1fs
module tb_sdram #(
  parameter realtime T_AC = 6.0,       // clock to read data valid
  parameter realtime T_OH = 2.5,       // read data hold after the next clock
  parameter realtime T_HZ = 6.0,       // clock to high impedance after the last read data
  parameter bit      CHECK_PIN_TIMING = 1  // input setup and hold, off where the pins are ideal flop outputs
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        controller_oe    // controller drives DQ, tie low where it is not visible
);

  // ASSUMED DEVICE FIGURES
  // Generic 100 MHz-class SDR SDRAM, not a particular part. They are fixed here on purpose,
  // so a testbench cannot loosen a check.
  localparam realtime T_RCD = 20.0;
  localparam realtime T_RP = 20.0;
  localparam realtime T_RAS = 42.0;
  localparam realtime T_RC = 63.0;
  localparam realtime T_RFC = 66.0;
  localparam realtime T_CK_CL2 = 10.0;
  localparam realtime T_CK_CL3 = 7.5;
  localparam int      T_WR_CLK = 2;
  localparam int      T_MRD_CLK = 2;
  localparam realtime POWER_UP = 100_000.0;
  localparam realtime REFRESH_WINDOW = 64_000_000.0;
  localparam int      REFRESH_ROWS = 4096;
  // Eight refreshes may be postponed, so two refreshes are at most nine intervals apart.
  localparam realtime REFRESH_MAX_GAP = 9 * REFRESH_WINDOW / REFRESH_ROWS;
  localparam realtime T_IS = 1.5;            // command, address, DQM and write data setup
  localparam realtime T_IH = 0.8;            // and hold
  localparam realtime CLOCK_STOP = 1_000.0;
  localparam realtime EPSILON = 0.001;

  // COMMANDS
  typedef enum logic [3:0] {
    CMD_MRS = 4'b0000, CMD_REFRESH = 4'b0001, CMD_PRECHARGE = 4'b0010, CMD_ACTIVE = 4'b0011,
    CMD_WRITE = 4'b0100, CMD_READ = 4'b0101, CMD_TERMINATE = 4'b0110, CMD_NOP = 4'b0111,
    CMD_DESELECT = 4'b1111
  } command_t;

  typedef enum int {POWER_WAIT, WAIT_SETUP, READY} init_state_t;

  // STORAGE
  // One entry per written row (bank and row), so a full-depth capture costs about the
  // device size rather than a map node per word.
  typedef logic [31:0] row_words_t [512];
  typedef bit          row_flags_t [512];

  row_words_t  rows [int unsigned];
  row_flags_t  row_written [int unsigned];
  bit          contents_lost = 0;

  function automatic bit stored(input int unsigned index);
    return row_written.exists(index >> 9) && row_written[index >> 9][index[8:0]];
  endfunction

  function automatic logic [31:0] load(input int unsigned index);
    if (!stored(index)) return 'x;
    return rows[index >> 9][index[8:0]];
  endfunction

  function automatic void store(input int unsigned index, input logic [31:0] value);
    rows[index >> 9][index[8:0]] = value;
    row_written[index >> 9][index[8:0]] = 1;
  endfunction

  function automatic int unsigned word_index(input logic [1:0] bank, input logic [11:0] row,
                                             input logic [8:0] column);
    return {9'd0, row, bank, column};
  endfunction

  // Backdoor by trace word address: column a[8:0], bank a[10:9], row a[22:11]
  function automatic logic [31:0] peek(input int unsigned word_address);
    return load(word_address & 32'h7F_FFFF);
  endfunction

  function automatic void poke(input int unsigned word_address, input logic [31:0] value);
    store(word_address & 32'h7F_FFFF, value);
  endfunction

  function automatic bit written(input int unsigned word_address);
    return stored(word_address & 32'h7F_FFFF);
  endfunction

  // STATE
  init_state_t init_state = POWER_WAIT;
  int          init_refreshes = 0;
  bit          init_mode_set = 0;
  realtime     clock_start = -1.0;
  realtime     last_edge = -1.0;
  longint      edge_count = 0;
  realtime     last_command_time = -1.0;
  longint      last_mrs_edge = -1000;
  realtime     last_refresh_time = -1.0;
  realtime     refresh_base = 0.0;
  realtime     refresh_times [REFRESH_ROWS];
  longint      refresh_count = 0;
  realtime     longest_refresh_gap = 0.0;
  int          burst_length = 8;
  bit          interleaved = 0;
  int          cas_latency = 2;
  bit          single_write = 0;

  bit          bank_open [4];
  logic [11:0] bank_row [4];
  realtime     activate_time [4];
  realtime     precharge_time [4];
  longint      last_write_edge [4];
  bit          auto_precharge [4];
  longint      auto_precharge_edge [4];

  // Scheduled data beats by clock edge, {row, bank, column}
  logic [22:0] read_beat [longint];
  logic [22:0] write_beat [longint];
  int          read_bank_of [longint];
  bit          burst_auto_precharge = 0;
  int          burst_bank = 0;
  bit          burst_is_write = 0;
  longint      burst_last_edge = -1;

  // Read data driver
  logic [7:0]  dqm_history = '0;
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;
  int          drive_generation = 0;

  // Counts for the testbench
  longint      commands [16];
  longint      words_written = 0;
  longint      words_read = 0;
  longint      unknown_writes = 0;

  initial
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 0;
      bank_row[b] = '0;
      activate_time[b] = -1.0e9;
      precharge_time[b] = -1.0e9;
      last_write_edge[b] = -1000;
      auto_precharge[b] = 0;
      auto_precharge_edge[b] = 0;
    end

  function automatic string command_name(input command_t command);
    case (command)
      CMD_MRS: return "MODE REGISTER SET";
      CMD_REFRESH: return "AUTO REFRESH";
      CMD_PRECHARGE: return "PRECHARGE";
      CMD_ACTIVE: return "ACTIVE";
      CMD_WRITE: return "WRITE";
      CMD_READ: return "READ";
      CMD_TERMINATE: return "BURST TERMINATE";
      CMD_NOP: return "NOP";
      default: return "DESELECT";
    endcase
  endfunction

  function automatic void violation(input string text);
    $display("[%0.3f ns] SDRAM VIOLATION %s", $realtime, text);
    $fatal(1, "SDRAM model: %s", text);
  endfunction

  function automatic void require_time(input string rule, input realtime since, input realtime minimum,
                                       input string what);
    if ($realtime - since < minimum - EPSILON)
      violation($sformatf("%s: %s, %0.3f ns apart, minimum %0.1f ns", rule, what, $realtime - since, minimum));
  endfunction

  // REFRESH ACCOUNTING
  // Row k of the internal counter was last refreshed by refresh number n - 4096, so that
  // refresh (or the start of the accounting) bounds the age of the oldest row.
  function automatic realtime oldest_row_time();
    if (refresh_count < REFRESH_ROWS) return refresh_base;
    return refresh_times[refresh_count % REFRESH_ROWS];
  endfunction

  function automatic bit refresh_overdue(output string reason);
    realtime now = $realtime;
    if (now - oldest_row_time() > REFRESH_WINDOW + EPSILON) begin
      reason = $sformatf("fewer than %0d AUTO REFRESH commands in the %0.3f ms up to now (row last refreshed at %0.3f ms)",
                         REFRESH_ROWS, REFRESH_WINDOW / 1.0e6, oldest_row_time() / 1.0e6);
      return 1;
    end
    if (now - last_refresh_time > REFRESH_MAX_GAP + EPSILON) begin
      reason = $sformatf("%0.3f us since the last AUTO REFRESH, maximum %0.3f us",
                         (now - last_refresh_time) / 1.0e3, REFRESH_MAX_GAP / 1.0e3);
      return 1;
    end
    return 0;
  endfunction

  function automatic void restart_refresh_accounting();
    refresh_count = 0;
    refresh_base = $realtime;
    last_refresh_time = $realtime;
  endfunction

  function automatic void record_refresh();
    realtime gap = $realtime - last_refresh_time;
    if (refresh_count > 0 && gap > longest_refresh_gap) longest_refresh_gap = gap;
    refresh_times[refresh_count % REFRESH_ROWS] = $realtime;
    refresh_count++;
    last_refresh_time = $realtime;
  endfunction

  // BURST ADDRESSING
  function automatic logic [8:0] burst_column(input logic [8:0] start, input int beat);
    logic [8:0] step = 9'(beat);
    if (burst_length == 512) return start + step;
    if (interleaved) return (start & ~9'(burst_length - 1)) | ((start ^ step) & 9'(burst_length - 1));
    return (start & ~9'(burst_length - 1)) | ((start + step) & 9'(burst_length - 1));
  endfunction

  function automatic void cut_reads(input longint from_edge, input int bank);
    longint edges [$];
    foreach (read_beat[e]) if (e >= from_edge && (bank < 0 || read_bank_of[e] == bank)) edges.push_back(e);
    foreach (edges[i]) begin
      read_beat.delete(edges[i]);
      read_bank_of.delete(edges[i]);
    end
  endfunction

  function automatic void cut_writes(input longint from_edge);
    longint edges [$];
    foreach (write_beat[e]) if (e >= from_edge) edges.push_back(e);
    foreach (edges[i]) write_beat.delete(edges[i]);
  endfunction

  function automatic bit bank_reading(input int bank, input longint from_edge);
    foreach (read_bank_of[e]) if (e >= from_edge && read_bank_of[e] == bank) return 1;
    return 0;
  endfunction

  function automatic bit bank_writing(input int bank, input longint from_edge);
    foreach (write_beat[e]) if (e >= from_edge && int'(write_beat[e][10:9]) == bank) return 1;
    return 0;
  endfunction

  // A new READ or WRITE cuts the burst in flight. An auto precharge of the cut burst then
  // starts at once for a read and tWR after its last data for a write.
  function automatic void interrupt_burst(input longint edge_now);
    if (burst_last_edge >= edge_now && burst_auto_precharge) begin
      auto_precharge_edge[burst_bank] = burst_is_write ? edge_now - 1 + T_WR_CLK : edge_now;
      burst_auto_precharge = 0;
    end
  endfunction

  // PRECHARGE
  function automatic void precharge_bank(input int bank, input longint edge_now, input bit explicit);
    if (!bank_open[bank]) return;
    if (explicit) begin
      if (auto_precharge[bank])
        violation($sformatf("PRECHARGE to bank %0d while its auto precharge is pending", bank));
      require_time("tRAS", activate_time[bank], T_RAS, $sformatf("PRECHARGE of bank %0d after its ACTIVE", bank));
      if (edge_now - last_write_edge[bank] < T_WR_CLK)
        violation($sformatf("tWR: PRECHARGE of bank %0d %0d clocks after its last write data, minimum %0d",
                            bank, edge_now - last_write_edge[bank], T_WR_CLK));
      precharge_time[bank] = $realtime;
    end else if ($realtime - activate_time[bank] < T_RAS) begin
      // Auto precharge waits for tRAS inside the device.
      precharge_time[bank] = activate_time[bank] + T_RAS;
    end else begin
      precharge_time[bank] = $realtime;
    end
    bank_open[bank] = 0;
    auto_precharge[bank] = 0;
  endfunction

  function automatic void require_idle(input string what);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b])
        violation($sformatf("%s with bank %0d open (row %0d)", what, b, bank_row[b]));
      require_time("tRP", precharge_time[b], T_RP, $sformatf("%s after the precharge of bank %0d", what, b));
    end
    foreach (read_beat[e]) if (e > edge_count) violation($sformatf("%s during a read burst", what));
    foreach (write_beat[e]) if (e >= edge_count) violation($sformatf("%s during a write burst", what));
  endfunction

  // INPUT SETUP AND HOLD
  // Command and address pins count only at edges with CS# low, and DQ only at write data
  // edges. A change in the same time step as the clock edge fails one check or the other.
  realtime control_change = -1.0;
  realtime command_change = -1.0;
  realtime data_change = -1.0;
  bit      edge_had_command = 0;
  bit      edge_had_write = 0;

  function automatic void check_hold(input string pins);
    if (last_edge >= 0.0 && $realtime - last_edge < T_IH - EPSILON)
      violation($sformatf("%s changed %0.3f ns after the clock edge, hold %0.1f ns", pins, $realtime - last_edge, T_IH));
  endfunction

  function automatic void check_setup(input string pins, input realtime change);
    if (change >= 0.0 && $realtime - change < T_IS - EPSILON)
      violation($sformatf("%s changed %0.3f ns before the clock edge, setup %0.1f ns", pins, $realtime - change, T_IS));
  endfunction

  always @(cke or cs_n or dqm)
    if (CHECK_PIN_TIMING) begin
      check_hold("CKE, CS# or DQM");
      control_change = $realtime;
    end

  always @(ras_n or cas_n or we_n or ba or addr)
    if (CHECK_PIN_TIMING) begin
      if (edge_had_command) check_hold("command or address");
      command_change = $realtime;
    end

  always @(dq)
    if (CHECK_PIN_TIMING && drive_enable == 0) begin
      if (edge_had_write) check_hold("write data");
      data_change = $realtime;
    end

  // COMMAND DECODE
  always @(posedge clk) begin
    realtime     now;
    realtime     minimum;
    command_t    command;
    string       reason;
    string       name;
    logic [8:0]  column;
    int          bank;
    logic [22:0] beat;
    int unsigned index;
    logic [31:0] word;

    now = $realtime;

    // Clock
    edge_count++;
    if (clock_start < 0.0 || (init_state == POWER_WAIT && now - last_edge > CLOCK_STOP)) clock_start = now;
    if (init_state != POWER_WAIT && last_edge >= 0.0) begin
      minimum = cas_latency == 3 ? T_CK_CL3 : T_CK_CL2;
      if (now - last_edge < minimum - EPSILON)
        violation($sformatf("clock period %0.3f ns below tCK %0.1f ns at CL %0d", now - last_edge, minimum,
                            cas_latency));
    end
    last_edge = now;

    // Input timing
    if (CHECK_PIN_TIMING) begin
      check_setup("CKE, CS# or DQM", control_change);
      if (cs_n === 1'b0) check_setup("command or address", command_change);
    end
    edge_had_command = cs_n === 1'b0;

    // Pending auto precharges
    for (int b = 0; b < 4; b++)
      if (auto_precharge[b] && edge_count >= auto_precharge_edge[b]) precharge_bank(b, edge_count, 0);

    // Command
    if ($isunknown(cke) && init_state != POWER_WAIT) violation("CKE unknown");
    // CKE low with no burst in flight is taken as power-down, which a controller reset can
    // cause. Clock suspend in a burst is not modeled.
    if (cke !== 1'b1) begin
      foreach (read_beat[e]) if (e > edge_count) violation("CKE low during a read burst (clock suspend is not modeled)");
      foreach (write_beat[e]) if (e >= edge_count) violation("CKE low during a write burst (clock suspend is not modeled)");
      command = CMD_DESELECT;
    end else if (cs_n === 1'b1) begin
      command = CMD_DESELECT;
    end else if ($isunknown({cs_n, ras_n, cas_n, we_n})) begin
      violation($sformatf("unknown command pins cs_n %b ras_n %b cas_n %b we_n %b", cs_n, ras_n, cas_n, we_n));
      command = CMD_NOP;
    end else begin
      command = command_t'({1'b0, ras_n, cas_n, we_n});
    end

    if (command != CMD_NOP && command != CMD_DESELECT) begin
      commands[command]++;
      if ($isunknown(ba) || (command != CMD_TERMINATE && command != CMD_REFRESH && $isunknown(addr)))
        violation($sformatf("%s with unknown address ba %b addr %b", command_name(command), ba, addr));

      // Initialization
      case (init_state)
        POWER_WAIT: begin
          if (now - clock_start < POWER_UP - EPSILON)
            violation($sformatf("%s %0.3f us after the clock started, power-up wait is %0.1f us",
                                command_name(command), (now - clock_start) / 1.0e3, POWER_UP / 1.0e3));
          if (command != CMD_PRECHARGE || addr[10] !== 1'b1)
            violation($sformatf("first command after power-up is %s, not PRECHARGE ALL", command_name(command)));
          init_state = WAIT_SETUP;
          init_refreshes = 0;
          init_mode_set = 0;
          restart_refresh_accounting();
        end
        default: begin
          // A controller reset shows as a long silence and a new PRECHARGE ALL. Rows that went
          // without refresh meanwhile have lost their data, which the model then returns as X.
          if (command == CMD_PRECHARGE && addr[10] === 1'b1 && now - last_command_time >= POWER_UP - EPSILON) begin
            if (refresh_overdue(reason)) begin
              $display("[%0.3f ns] SDRAM: initialization again after the refresh lapsed (%s), contents lost",
                       now, reason);
              rows.delete();
              row_written.delete();
              contents_lost = 1;
              restart_refresh_accounting();
            end
            init_state = WAIT_SETUP;
            init_refreshes = 0;
            init_mode_set = 0;
          end else if (refresh_overdue(reason)) begin
            violation({"refresh: ", reason});
          end
        end
      endcase
      last_command_time = now;

      // Common timing
      if (command != CMD_TERMINATE) begin
        require_time("tRFC", last_refresh_time, refresh_count > 0 ? T_RFC : 0.0,
                     {command_name(command), " after AUTO REFRESH"});
        if (edge_count - last_mrs_edge < T_MRD_CLK)
          violation($sformatf("tMRD: %s %0d clocks after MODE REGISTER SET, minimum %0d",
                              command_name(command), edge_count - last_mrs_edge, T_MRD_CLK));
      end
      if ((command == CMD_ACTIVE || command == CMD_READ || command == CMD_WRITE) && init_state != READY)
        violation($sformatf("%s before initialization is complete (PRECHARGE ALL, two AUTO REFRESH, MODE REGISTER SET)",
                            command_name(command)));

      bank = int'(ba);
      column = addr[8:0];
      case (command)
        CMD_ACTIVE: begin
          if (bank_open[bank])
            violation($sformatf("ACTIVE to bank %0d, which has row %0d open", bank, bank_row[bank]));
          require_time("tRP", precharge_time[bank], T_RP, $sformatf("ACTIVE to bank %0d after its precharge", bank));
          require_time("tRC", activate_time[bank], T_RC, $sformatf("ACTIVE to bank %0d after its previous ACTIVE", bank));
          bank_open[bank] = 1;
          bank_row[bank] = addr;
          activate_time[bank] = now;
        end

        CMD_READ, CMD_WRITE: begin
          name = command_name(command);
          if (!bank_open[bank]) violation($sformatf("%s to bank %0d without an open row", name, bank));
          if (auto_precharge[bank]) violation($sformatf("%s to bank %0d during its auto precharge", name, bank));
          require_time("tRCD", activate_time[bank], T_RCD, $sformatf("%s to bank %0d after its ACTIVE", name, bank));
          interrupt_burst(edge_count);
          if (command == CMD_READ) begin
            cut_reads(edge_count + cas_latency, -1);
            cut_writes(edge_count);
            for (int i = 0; i < burst_length; i++) begin
              read_beat[edge_count + cas_latency + i] = {bank_row[bank], 2'(bank), burst_column(column, i)};
              read_bank_of[edge_count + cas_latency + i] = bank;
            end
            burst_last_edge = edge_count + burst_length - 1;
          end else begin
            // Read data still due on the bus is cut here. If it was not masked with DQM two
            // clocks ahead, the contention check below fires.
            cut_reads(edge_count, -1);
            cut_writes(edge_count);
            for (int i = 0; i < (single_write ? 1 : burst_length); i++)
              write_beat[edge_count + i] = {bank_row[bank], 2'(bank), burst_column(column, i)};
            burst_last_edge = edge_count + (single_write ? 1 : burst_length) - 1;
          end
          burst_is_write = command == CMD_WRITE;
          burst_bank = bank;
          burst_auto_precharge = addr[10];
          if (addr[10]) begin
            auto_precharge[bank] = 1;
            auto_precharge_edge[bank] = command == CMD_READ ? burst_last_edge + 1 : burst_last_edge + T_WR_CLK;
          end
        end

        CMD_TERMINATE: begin
          if (burst_last_edge >= edge_count && burst_auto_precharge)
            violation("BURST TERMINATE of a burst with auto precharge");
          cut_reads(edge_count + cas_latency, -1);
          cut_writes(edge_count);
          burst_last_edge = edge_count - 1;
        end

        CMD_PRECHARGE: begin
          for (int b = 0; b < 4; b++)
            if (addr[10] || b == bank) begin
              if (bank_reading(b, edge_count + cas_latency)) begin
                cut_reads(edge_count + cas_latency, b);
                burst_last_edge = edge_count - 1;
              end
              if (bank_writing(b, edge_count)) begin
                cut_writes(edge_count);
                burst_last_edge = edge_count - 1;
              end
              precharge_bank(b, edge_count, 1);
            end
        end

        CMD_REFRESH: begin
          if (init_state == READY || init_state == WAIT_SETUP) require_idle("AUTO REFRESH");
          if (init_state == WAIT_SETUP) init_refreshes++;
          record_refresh();
        end

        CMD_MRS: begin
          require_idle("MODE REGISTER SET");
          if (ba !== 2'b00 || addr[11:10] !== 2'b00 || addr[8:7] !== 2'b00)
            violation($sformatf("MODE REGISTER SET with reserved bits set (ba %b addr %b)", ba, addr));
          case (addr[2:0])
            3'b000: burst_length = 1;
            3'b001: burst_length = 2;
            3'b010: burst_length = 4;
            3'b011: burst_length = 8;
            3'b111: burst_length = 512;
            default: violation($sformatf("MODE REGISTER SET with reserved burst length %b", addr[2:0]));
          endcase
          interleaved = addr[3];
          if (interleaved && burst_length == 512) violation("MODE REGISTER SET with an interleaved full-page burst");
          case (addr[6:4])
            3'b010: cas_latency = 2;
            3'b011: cas_latency = 3;
            default: violation($sformatf("MODE REGISTER SET with unsupported CAS latency code %b", addr[6:4]));
          endcase
          single_write = addr[9];
          last_mrs_edge = edge_count;
          if (init_state == WAIT_SETUP) init_mode_set = 1;
        end

        default: ;
      endcase

      if (init_state == WAIT_SETUP && init_mode_set && init_refreshes >= 2) init_state = READY;
    end

    // Write data
    // Unknown write data is stored as X rather than stopped on, because a controller reset
    // in mid-burst leaves the bus undriven for the rest of the burst, as on the board.
    edge_had_write = write_beat.exists(edge_count);
    if (write_beat.exists(edge_count)) begin
      if (CHECK_PIN_TIMING) check_setup("write data", data_change);
      beat = write_beat[edge_count];
      index = word_index(beat[10:9], beat[22:11], beat[8:0]);
      word = load(index);
      for (int lane = 0; lane < 4; lane++)
        if (dqm[lane] !== 1'b1) begin
          if ($isunknown({dqm[lane], dq[8 * lane +: 8]})) unknown_writes++;
          word[8 * lane +: 8] = dqm[lane] === 1'b0 ? dq[8 * lane +: 8] : 8'hxx;
          last_write_edge[beat[10:9]] = edge_count;
        end
      store(index, word);
      write_beat.delete(edge_count);
      words_written++;
    end

    // Read data for the next edge
    dqm_history = {dqm_history[3:0], dqm};
    drive_next(edge_count + 1);
    if (read_beat.exists(edge_count)) begin
      read_beat.delete(edge_count);
      read_bank_of.delete(edge_count);
    end
  end

  // READ DATA OUTPUT
  // Data for edge n turns valid tAC after edge n-1 and holds until tOH after it, then is
  // unknown until the next data or high impedance at tHZ. DQM masks a byte two clocks
  // ahead of its data edge.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8 * lane +: 8] = drive_enable[lane] ? drive_value[8 * lane +: 8] : 8'bz;
  end

  task automatic drive_next(input longint data_edge);
    logic [3:0]  lanes;
    logic [31:0] value;
    logic [22:0] beat;
    int unsigned index;
    int          generation;
    lanes = '0;
    value = 'x;
    if (read_beat.exists(data_edge)) begin
      beat = read_beat[data_edge];
      index = word_index(beat[10:9], beat[22:11], beat[8:0]);
      lanes = ~dqm_history[7:4];
      value = load(index);
      words_read++;
    end
    // Nothing to change on an idle bus, and a fork per clock would slow long runs.
    if (lanes == 0 && drive_enable == 0) return;
    drive_generation++;
    generation = drive_generation;
    fork
      begin
        #(T_OH);
`ifdef VERILATOR
        // Two-state simulation has no X, so the window between data shows inverted data, which
        // a capture at the wrong time cannot mistake for the right word.
        if (generation == drive_generation) drive_value = ~drive_value;
`else
        if (generation == drive_generation) drive_value = 'x;
`endif
      end
      begin
        #(T_AC);
        if (generation == drive_generation && lanes != 0) begin
          for (int lane = 0; lane < 4; lane++)
            if (lanes[lane]) drive_value[8 * lane +: 8] = value[8 * lane +: 8];
          drive_enable = drive_enable | lanes;
        end
      end
      begin
        #(T_HZ);
        if (generation == drive_generation) drive_enable = drive_enable & lanes;
      end
    join_none
  endtask

  // BUS CONTENTION
  always @(posedge controller_oe or drive_enable)
    if (controller_oe === 1'b1 && drive_enable != 0)
      violation($sformatf("controller drives DQ while the SDRAM drives read data (lanes %b)", drive_enable));

  always @(dq or drive_value or drive_enable) begin
    #0.001;
    for (int lane = 0; lane < 4; lane++)
      if (drive_enable[lane] && !$isunknown(drive_value[8 * lane +: 8])
          && dq[8 * lane +: 8] !== drive_value[8 * lane +: 8])
        violation($sformatf("DQ byte %0d is %h while the SDRAM drives %h (another driver on the bus)", lane,
                            dq[8 * lane +: 8], drive_value[8 * lane +: 8]));
  end

  // SUMMARY
  function automatic void report();
    $display("SDRAM: %0d ACTIVE, %0d READ, %0d WRITE, %0d PRECHARGE, %0d AUTO REFRESH, %0d words written, %0d read, longest refresh gap %0.3f us",
             commands[CMD_ACTIVE], commands[CMD_READ], commands[CMD_WRITE], commands[CMD_PRECHARGE],
             commands[CMD_REFRESH], words_written, words_read, longest_refresh_gap / 1.0e3);
  endfunction

endmodule
