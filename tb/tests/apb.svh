// Register map, unmapped addresses, port enables, access during a core reset

task automatic test_apb();
  logic [31:0] value;
  int unmapped [$] = '{'h018, 'h01C, 'h038, 'h03C, 'h040, 'h100, 'h800, 'hFFC};
  int probe [3] = '{0 * FLOWS + 0, 3 * FLOWS + 517, 7 * FLOWS + 1023};
  int winv;
  int probe_ports [2] = '{0, 7};

  // Reset values
  apb_expect(REG_ID, ID_VALUE, "ID");
  apb_expect(REG_PORT_ENABLE, 32'hFF, "PORT_ENABLE reset value");
  apb_expect(REG_STATUS, 32'h1, "STATUS after init");
  apb_expect(REG_FLOW_SEL, 32'h0, "FLOW_SEL reset value");
  apb_expect(REG_FLOW_WINV, 32'h100, "FLOW_WINV of flow 0 after init");
  for (int k = 0; k < 6; k++) begin
    apb_expect(REG_ENQ_RSVD_ERR + 12'(4 * k), 0, "error counter after init");
  end
  foreach (probe_ports[n]) begin
    int port;
    port = probe_ports[n];
    for (int stat = 0; stat < 4; stat++) begin
      read_port_stat(port, stat, value);
      if (value != 0) tb_error($sformatf("PORT_STAT %0d of port %0d reads %0d after init", stat, port, value));
    end
  end

  // Field widths
  apb_write(REG_PORT_ENABLE, 32'hFFFF_FF5A);
  apb_expect(REG_PORT_ENABLE, 32'h5A, "PORT_ENABLE holds bits 7:0");
  apb_write(REG_PORT_ENABLE, 32'hFF);
  apb_write(REG_FLOW_SEL, 32'hFFFF_FFFF);
  apb_expect(REG_FLOW_SEL, 32'h1FFF, "FLOW_SEL holds bits 12:0");

  // Writes to read-only registers are ignored without error
  apb_write(REG_ID, 32'h0);
  apb_write(REG_STATUS, 32'h0);
  apb_write(REG_PORT_STAT, 32'hFFFF_FFFF);
  apb_expect(REG_ID, ID_VALUE, "ID after a write");
  apb_expect(REG_STATUS, 32'h1, "STATUS after a write");

  // Address bits 1:0 are not decoded
  apb_expect(12'h001, ID_VALUE, "ID at byte address 001");
  apb_expect(12'h007, 32'hFF, "PORT_ENABLE at byte address 007");
  apb_expect(12'h00E, 32'h1FFF, "FLOW_SEL at byte address 00E");

  // Weights of flows on different ports
  foreach (probe[k]) begin
    apb_write(REG_FLOW_SEL, 32'(probe[k]));
    apb_write(REG_FLOW_WINV, 32'hFFFF_F000 | 32'(17 + 100 * k));
    sb.winv[probe[k]] = 17 + 100 * k;
  end
  foreach (probe[k]) begin
    read_weight(probe[k], winv);
    if (winv != 17 + 100 * k) tb_error($sformatf("flow %0d weight reads %0d, expected %0d", probe[k], winv, 17 + 100 * k));
  end
  read_weight(3 * FLOWS + 516, winv);
  if (winv != 'h100) tb_error($sformatf("neighbour flow weight reads %03h, expected 100", winv));

  // Unmapped addresses
  foreach (unmapped[k]) begin
    apb_read(12'(unmapped[k]), value, 1);
    apb_write(12'(unmapped[k]), 32'hDEAD_BEEF, 1);
  end

  // A disabled port sends nothing, and catches up when enabled
  begin
    int flows [$];
    longint unsigned seen3;
    longint unsigned seen6;
    for (int k = 0; k < 12; k++) flows.push_back(k * 85 + 2);
    for (int port = 0; port < PORTS; port++) feed_flows(port, flows, 4);
    interleave_feed();
    for (int lane = 0; lane < LANES; lane++) refill_latency[lane] = 24;
    feed_on = 1;
    core_wait(300);
    apb_write(REG_PORT_ENABLE, 32'hB7);
    core_wait(120);
    seen3 = sb.departed[3];
    seen6 = sb.departed[6];
    core_wait(400);
    if (sb.departed[3] != seen3 || sb.departed[6] != seen6) begin
      tb_error($sformatf("disabled ports 3 and 6 sent %0d and %0d cells", sb.departed[3] - seen3, sb.departed[6] - seen6));
    end
    if (sb.departed[2] < 50) tb_error("port 2 stalled while ports 3 and 6 were disabled");
    apb_write(REG_PORT_ENABLE, 32'hFF);
    drain();
    check_idle();
    check_grants();
  end

  // Access during a core reset and during init
  fork
    core_reset(400.0);
    begin
      apb_wait(5);
      apb_read(REG_ID, value, 1);
      apb_read(REG_PORT_ENABLE, value, 1);
      apb_write(REG_PORT_ENABLE, 32'h0F, 1);
      apb_read(REG_FLOW_WINV, value, 1);
    end
  join
  apb_read(REG_STATUS, value, 1);
  wait_ready();
  sb.forget_lossable();
  apb_expect(REG_STATUS, 32'h1, "STATUS after the core reset");
  apb_expect(REG_PORT_ENABLE, 32'hFF, "PORT_ENABLE after a write refused in core reset");
  foreach (probe[k]) begin
    read_weight(probe[k], winv);
    if (winv != 'h100) tb_error($sformatf("flow %0d weight reads %03h after a core reset, expected 100", probe[k], winv));
  end
  apb_expect(REG_ID, ID_VALUE, "ID after core reset");

  // Posted writes racing a core reset. A write that completes more than one apb_clk cycle
  // after the reset was queued while the core was in reset, so the flush must count it.
  // One that completed two cycles before the reset had already reached the core.
  begin
    int counted;
    int must;
    int may;
    must = 0;
    may = 0;
    counted = 0;
    for (int step = 0; step < 8; step++) begin
      logic [31:0] drops;
      bit slverr;
      bit done;
      realtime reset_ns;
      realtime done_ns;
      apb_wait(1);
      fork
        begin
          apb_access(1, REG_FLOW_SEL, 32'(step), value, slverr, done);
          done_ns = $realtime;
        end
        begin
          #(1.3 + 8.2 * step);
          reset_ns = $realtime;
          core_reset(CORE_RESET_NS);
        end
      join
      wait_ready();
      sb.forget_lossable();
      apb_read(REG_FIFO_DROP, drops);
      if (!done) begin
        tb_error($sformatf("write racing a core reset %0.1f ns into the access never completed", 1.3 + 8.2 * step));
      end else if (slverr && drops != 0) begin
        tb_error($sformatf("write refused by a core reset %0.1f ns into the access left FIFO_DROP at %0d", 1.3 + 8.2 * step, drops));
      end else if (!slverr && done_ns > reset_ns + 10.0 && drops != 1) begin
        tb_error($sformatf("write completed %0.1f ns after a core reset, FIFO_DROP reads %0d, expected 1", done_ns - reset_ns, drops));
      end else if (!slverr && done_ns < reset_ns - 20.0 && drops != 0) begin
        tb_error($sformatf("write completed %0.1f ns before a core reset, FIFO_DROP reads %0d, expected 0", reset_ns - done_ns, drops));
      end else if (drops > 1) begin
        tb_error($sformatf("one write racing a core reset left FIFO_DROP at %0d", drops));
      end
      if (!slverr && done_ns > reset_ns + 10.0) must++;
      else if (!slverr && done_ns >= reset_ns - 20.0) may++;
      counted += int'(drops);

      // Any write clears the counter
      if (drops != 0) begin
        apb_write(REG_FIFO_DROP, 32'h0000_1234);
        apb_expect(REG_FIFO_DROP, 32'h0, "FIFO_DROP after a clearing write");
      end
    end
    tb_note($sformatf("writes racing a core reset: %0d dropped and counted, %0d had to be, %0d may have been", counted, must, may));
    if (must == 0) begin
      tb_error("no write of the core reset sweep was queued after the reset");
    end
  end

  // Traffic works again
  for (int port = 0; port < PORTS; port++) push_cell(port * FLOWS + 3, 64);
  core_wait(400);
  drain();
  check_idle();
endtask
