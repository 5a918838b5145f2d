// Self-test of the SDRAM model: legal command sequences, and one planted violation per run.
`timescale 1ns / 1fs
module tb_sdram_check;

  // CLOCK
  realtime period = 1000.0 / 98.304;
  logic    clk = 0;

  initial forever begin
    #(period / 2.0);
    clk = !clk;
  end

  // CONTROLLER PINS
  logic        cke = 1;
  logic        cs_n = 1;
  logic        ras_n = 1;
  logic        cas_n = 1;
  logic        we_n = 1;
  logic [1:0]  ba = '0;
  logic [11:0] addr = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0;
  logic        dq_oe = 0;
  bit          show_oe = 1;          // a run can hide the enable to exercise the bus value check
  realtime     setup_margin = -1.0;  // set pins this long before the edge instead of at the falling edge
  realtime     release_delay = 1.0;  // back to NOP this long after the edge
  wire  [31:0] dq;

  assign dq = dq_oe ? dq_out : 32'bz;

  tb_sdram sdram (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba),
    .addr(addr), .dqm(dqm), .dq(dq), .controller_oe(dq_oe && show_oe)
  );

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, TERMINATE = 3'b110,
                         PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;
  localparam logic [11:0] MODE_BL8_CL2 = 12'h023;
  localparam int POWER_UP_EDGES = 9835;

  int errors = 0;
  string name = "good";

  function automatic void check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("[%0.3f ns] ERROR %s", $realtime, text);
    end
  endfunction

  // COMMAND TASKS
  // Pins change at the falling edge, and the command is taken at the next rising edge.
  task automatic issue(input logic [2:0] command, input logic [1:0] bank, input logic [11:0] address);
    @(negedge clk);
    if (setup_margin >= 0.0) #(period / 2.0 - setup_margin);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, command};
    ba = bank;
    addr = address;
    @(posedge clk);
    #(release_delay);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
  endtask

  task automatic idle(input int edges);
    repeat (edges) @(posedge clk);
  endtask

  task automatic initialize(input logic [11:0] mode);
    idle(POWER_UP_EDGES);
    issue(PRECHARGE, 0, 12'h400);
    idle(1);
    issue(REFRESH, 0, 0);
    idle(6);
    issue(REFRESH, 0, 0);
    idle(6);
    issue(MODE, 0, mode);
    idle(1);
  endtask

  // Write burst: beat i goes with mask i, the command edge carries beat 0
  task automatic write_burst(input logic [1:0] bank, input logic [8:0] column, input logic [31:0] data [8],
                             input logic [3:0] masks [8], input int beats, input bit auto_precharge);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, WRITE};
    ba = bank;
    addr = {1'b0, auto_precharge, 1'b0, column};
    for (int i = 0; i < beats; i++) begin
      if (i > 0) @(negedge clk);
      dq_out = data[i];
      dqm = masks[i];
      dq_oe = 1;
      @(posedge clk);
      #1;
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end
    @(negedge clk);
    dq_oe = 0;
    dqm = '0;
  endtask

  // Read burst checked at every data edge, lanes masked in the mask list are not compared
  task automatic read_burst(input logic [1:0] bank, input logic [8:0] column, input logic [31:0] expect_data [8],
                            input int beats, input int latency, input bit auto_precharge);
    issue(READ, bank, {1'b0, auto_precharge, 1'b0, column});
    idle(latency - 1);
    for (int i = 0; i < beats; i++) begin
      @(posedge clk);
      check(dq === expect_data[i], $sformatf("read beat %0d of bank %0d column %0d is %h, expected %h", i, bank,
                                             column, dq, expect_data[i]));
    end
  endtask

  function automatic int unsigned word_address(input int bank, input int row, input int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  // LEGAL SEQUENCES
  task automatic run_good();
    logic [31:0] data [8];
    logic [31:0] expect_data [8];
    logic [3:0]  masks [8];
    logic [31:0] seen [12];
    logic [31:0] rotated [8];

    for (int i = 0; i < 8; i++) begin
      data[i] = 32'h1000_0000 * (i + 1) + 32'h0001_0203 * i;
      masks[i] = '0;
    end
    masks[3] = 4'b0001;

    initialize(MODE_BL8_CL2);
    check(sdram.init_state == sdram.READY, "initialization not complete after PRECHARGE ALL, two refreshes and MRS");
    check(sdram.burst_length == 8 && sdram.cas_latency == 2 && !sdram.interleaved, "mode register fields");

    // Write with a masked byte, read back in place and from the middle of the burst
    sdram.poke(word_address(1, 291, 19), 32'hAAAA_AAAA);
    issue(ACTIVE, 1, 12'd291);
    idle(1);
    write_burst(1, 9'h010, data, masks, 8, 0);
    for (int i = 0; i < 8; i++) expect_data[i] = data[i];
    expect_data[3][7:0] = 8'hAA;
    check(sdram.peek(word_address(1, 291, 19)) === expect_data[3], "masked byte overwritten");
    check(sdram.peek(word_address(1, 291, 23)) === data[7], "last beat of the write burst not stored");
    read_burst(1, 9'h010, expect_data, 8, 2, 0);
    for (int i = 0; i < 8; i++) rotated[i] = expect_data[(i + 4) % 8];
    read_burst(1, 9'h014, rotated, 8, 2, 0);

    // Read data is valid from tAC after the edge before its own to tOH after its own edge
    issue(READ, 1, 12'h010);
    @(posedge clk);
    #5.9 check(dq !== expect_data[0], "read data valid before tAC");
    #0.2 check(dq === expect_data[0], "read data not valid at tAC");
    @(posedge clk);
    #2.4 check(dq === expect_data[0], "read data not held for tOH");
    #0.2 check(dq !== expect_data[0] && dq !== expect_data[1], $sformatf("read data %h between tOH and tAC", dq));
    #3.5 check(dq === expect_data[1], "second beat not valid at tAC");
    idle(8);

    // DQM masks read data two clocks ahead
    fork
      issue(READ, 1, 12'h010);
      begin
        @(negedge clk);
        dqm = 4'b0110;
        @(negedge clk);
        dqm = 4'b0000;
      end
    join
    idle(1);
    @(posedge clk);
    check(sdram.drive_enable == 4'b1001, $sformatf("read lanes %b with DQM 0110 two clocks ahead", sdram.drive_enable));
    check(dq[7:0] === expect_data[0][7:0] && dq[31:24] === expect_data[0][31:24], "unmasked lanes of a masked beat");
    @(posedge clk);
    check(sdram.drive_enable == 4'b1111, "lanes after the masked beat");
    idle(7);

    // A READ cuts the read in flight at its own data
    issue(READ, 1, 12'h010);
    issue(READ, 1, 12'h014);
    for (int i = 0; i < 9; i++) begin
      @(posedge clk);
      seen[i] = dq;
    end
    check(seen[0] === expect_data[0], "first beat before the cut");
    for (int i = 1; i < 9; i++)
      check(seen[i] === expect_data[(i + 3) % 8], $sformatf("beat %0d after a READ cut a READ: %h", i, seen[i]));

    // BURST TERMINATE ends a read CL-1 edges after it
    issue(READ, 1, 12'h010);
    idle(2);
    issue(TERMINATE, 1, 0);
    @(posedge clk);
    check(dq === expect_data[2], "beat after BURST TERMINATE");
    @(posedge clk);
    check(sdram.drive_enable == 0, "SDRAM still drives two edges after BURST TERMINATE");
    idle(2);

    // A READ cuts a write burst, the data at the READ edge is not written
    for (int i = 0; i < 8; i++) masks[i] = '0;
    fork
      write_burst(1, 9'h020, data, masks, 4, 0);
      begin
        idle(4);
        issue(READ, 1, 12'h010);
      end
    join
    check(sdram.written(word_address(1, 291, 35)), "write beat before the READ not stored");
    check(!sdram.written(word_address(1, 291, 36)), "write beat at the READ edge stored");
    idle(10);

    // READ to WRITE turnaround with DQM over the last two beats
    fork
      issue(READ, 1, 12'h010);
      begin
        idle(2);
        @(negedge clk);
        dqm = 4'hF;
      end
    join
    idle(3);
    write_burst(1, 9'h040, data, masks, 8, 0);
    check(sdram.peek(word_address(1, 291, 64)) === data[0], "write after a read turnaround");
    idle(2);

    // Close, reopen, READ with auto precharge, ACTIVE after tRP
    issue(PRECHARGE, 1, 12'h000);
    idle(1);
    issue(ACTIVE, 1, 12'd291);
    idle(1);
    read_burst(1, 9'h010, expect_data, 8, 2, 1);
    check(!sdram.bank_open[1], "bank 1 open after READ with auto precharge");
    issue(ACTIVE, 1, 12'd292);
    idle(1);

    // WRITE with auto precharge in bank 2 while bank 1 stays open
    issue(ACTIVE, 2, 12'd7);
    idle(1);
    write_burst(2, 9'h1F8, data, masks, 8, 1);
    idle(3);
    check(!sdram.bank_open[2], "bank 2 open after WRITE with auto precharge");
    issue(ACTIVE, 2, 12'd8);
    idle(4);
    issue(PRECHARGE, 0, 12'h400);
    idle(1);
    issue(REFRESH, 0, 0);
    idle(6);

    // Interleaved burst of 4 at CL 3
    issue(MODE, 0, 12'h03A);
    idle(1);
    issue(ACTIVE, 3, 12'd4095);
    idle(1);
    write_burst(3, 9'h1FE, data, masks, 4, 0);
    check(sdram.peek(word_address(3, 4095, 9'h1FC)) === data[2], "interleaved burst order");
    check(sdram.peek(word_address(3, 4095, 9'h1FD)) === data[3], "interleaved burst order");
    idle(1);
    expect_data[0] = data[0];
    expect_data[1] = data[1];
    expect_data[2] = data[2];
    expect_data[3] = data[3];
    read_burst(3, 9'h1FE, expect_data, 4, 3, 0);
    idle(2);
    issue(PRECHARGE, 3, 12'h000);
    idle(1);
    issue(MODE, 0, MODE_BL8_CL2);
    idle(1);

    // Reset of the controller: 100 us of silence with CKE low, and a new initialization keeps the data
    @(negedge clk);
    cke = 0;
    idle(9900);
    @(negedge clk);
    cke = 1;
    issue(PRECHARGE, 0, 12'h400);
    check(sdram.init_state == sdram.WAIT_SETUP, "PRECHARGE ALL after 100 us of silence does not restart the setup");
    idle(1);
    issue(REFRESH, 0, 0);
    idle(6);
    issue(REFRESH, 0, 0);
    idle(6);
    issue(MODE, 0, MODE_BL8_CL2);
    idle(1);
    check(sdram.peek(word_address(1, 291, 16)) === data[0], "data lost over a short controller reset");

    // A silence past the refresh gap loses the data
    idle(15000);
    initialize_again();
    check(!sdram.written(word_address(1, 291, 16)), "data kept although refresh lapsed");
    issue(ACTIVE, 0, 12'd1);
    idle(5);
    issue(PRECHARGE, 0, 12'h000);
    idle(3);
  endtask

  task automatic initialize_again();
    issue(PRECHARGE, 0, 12'h400);
    idle(1);
    issue(REFRESH, 0, 0);
    idle(6);
    issue(REFRESH, 0, 0);
    idle(6);
    issue(MODE, 0, MODE_BL8_CL2);
    idle(1);
  endtask

  // Refresh every 1,500 clocks for 70 ms, with row traffic between refreshes
  task automatic run_refresh(input int interval);
    initialize(MODE_BL8_CL2);
    for (int n = 0; n < 4600; n++) begin
      issue(REFRESH, 0, 0);
      idle(6);
      issue(ACTIVE, 2'(n), 12'(n));
      idle(5);
      issue(PRECHARGE, 2'(n), 12'h000);
      idle(interval - 14);
    end
    check(sdram.refresh_count == 4602, $sformatf("%0d refreshes counted", sdram.refresh_count));
  endtask

  // PLANTED VIOLATIONS
  task automatic run_fault();
    logic [31:0] data [8];
    logic [3:0]  masks [8];
    for (int i = 0; i < 8; i++) begin
      data[i] = 32'h5555_0000 + i;
      masks[i] = '0;
    end

    case (name)
      "power_up": begin
        idle(9000);
        issue(PRECHARGE, 0, 12'h400);
      end
      "first_command": begin
        idle(POWER_UP_EDGES);
        issue(REFRESH, 0, 0);
      end
      "init_incomplete": begin
        idle(POWER_UP_EDGES);
        issue(PRECHARGE, 0, 12'h400);
        idle(1);
        issue(REFRESH, 0, 0);
        idle(6);
        issue(MODE, 0, MODE_BL8_CL2);
        idle(1);
        issue(ACTIVE, 0, 0);
      end
      "reinit_incomplete": begin
        initialize(MODE_BL8_CL2);
        idle(9900);
        issue(PRECHARGE, 0, 12'h400);
        idle(1);
        issue(REFRESH, 0, 0);
        idle(6);
        issue(REFRESH, 0, 0);
        idle(6);
        issue(ACTIVE, 0, 0);
      end
      "trcd": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        issue(READ, 0, 0);
      end
      "trp": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        idle(5);
        issue(PRECHARGE, 0, 0);
        issue(ACTIVE, 0, 0);
      end
      "tras": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        idle(2);
        issue(PRECHARGE, 0, 0);
      end
      "trc": begin
        // At 10.4 ns the auto precharge starts at tRAS, tRP is met at edge 6 and tRC is not.
        initialize(12'h021);
        issue(ACTIVE, 0, 0);
        idle(1);
        issue(READ, 0, 12'h400);
        idle(3);
        issue(ACTIVE, 0, 0);
      end
      "twr": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        idle(1);
        fork
          write_burst(0, 0, data, masks, 8, 0);
          begin
            idle(8);
            issue(PRECHARGE, 0, 0);
          end
        join
      end
      "trfc": begin
        initialize(MODE_BL8_CL2);
        issue(REFRESH, 0, 0);
        idle(4);
        issue(ACTIVE, 0, 0);
      end
      "tmrd": begin
        initialize(MODE_BL8_CL2);
        issue(MODE, 0, MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
      end
      "refresh_gap": begin
        initialize(MODE_BL8_CL2);
        repeat (16) begin
          issue(ACTIVE, 0, 0);
          idle(5);
          issue(PRECHARGE, 0, 0);
          idle(1000);
        end
      end
      "refresh_window": begin
        // 16.3 us per refresh passes the gap check and misses 4,096 refreshes in 64 ms.
        run_refresh(1600);
      end
      "no_row": begin
        initialize(MODE_BL8_CL2);
        issue(READ, 2, 0);
      end
      "open_bank": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 1, 0);
        idle(7);
        issue(ACTIVE, 1, 1);
      end
      "mrs_open": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 3, 0);
        idle(7);
        issue(MODE, 0, MODE_BL8_CL2);
      end
      "refresh_open": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 3, 0);
        idle(7);
        issue(REFRESH, 0, 0);
      end
      "turnaround": begin
        // WRITE three edges after the last READ data is due, without DQM
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        idle(1);
        issue(READ, 0, 0);
        idle(2);
        write_burst(0, 0, data, masks, 8, 0);
      end
      "bus_value": begin
        show_oe = 0;
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        idle(1);
        issue(READ, 0, 0);
        idle(3);
        @(negedge clk);
        dq_out = 32'h0F0F_0F0F;
        dq_oe = 1;
        idle(2);
      end
      "setup": begin
        initialize(MODE_BL8_CL2);
        setup_margin = 1.0;
        issue(ACTIVE, 0, 0);
      end
      "hold": begin
        initialize(MODE_BL8_CL2);
        release_delay = 0.5;
        issue(ACTIVE, 0, 0);
      end
      "data_hold": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        idle(1);
        fork
          write_burst(0, 0, data, masks, 8, 0);
          begin
            idle(3);
            #0.3 dq_out = ~dq_out;
          end
        join
      end
      "clock_suspend": begin
        initialize(MODE_BL8_CL2);
        issue(ACTIVE, 0, 0);
        idle(1);
        issue(READ, 0, 0);
        @(negedge clk);
        cke = 0;
        idle(2);
      end
      "tck": begin
        initialize(MODE_BL8_CL2);
        @(negedge clk);
        period = 9.0;
        idle(4);
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    idle(20);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("case=%s", name));
    if (name == "trc") period = 10.4;
    if (name == "good") begin
      run_good();
      sdram.report();
    end else if (name == "refresh") begin
      run_refresh(1500);
      sdram.report();
    end else begin
      run_fault();
      $display("NO VIOLATION in case %s", name);
      $finish;
    end
    if (errors == 0) $display("PASS sdram %s", name);
    else $display("FAIL sdram %s: %0d errors", name, errors);
    $finish;
  end

endmodule
