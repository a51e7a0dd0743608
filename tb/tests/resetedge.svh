// Each reset alone, asserted just before an edge of its clock, under traffic and APB accesses

bit apb_traffic_on;

// Wait until a time lead_ns before a rising edge of a port clock (0 to 7), core_clk (8)
// or apb_clk (9)
task automatic before_edge(int domain, real lead_ns);
  realtime first;
  repeat (2) begin
    first = $realtime;
    case (domain)
      8: @(posedge core_clk);
      9: @(posedge apb_clk);
      default: @(posedge port_clk[domain]);
    endcase
  end
  #(($realtime - first) - lead_ns);
endtask

// Weight writes and read-backs to one flow, with ID reads between them. A reset may lose a
// posted write and an APB reset sends the read to flow 0, so a read may return any value
// written before it or the init value, but never another one.
task automatic apb_traffic(int flow);
  int written [$];
  int value;
  int reads;
  logic [31:0] rdata;
  bit slverr;
  bit done;

  written.push_back('h100);
  value = 'h200;
  reads = 0;
  while (apb_traffic_on) begin
    if (!apb_rst_n) begin
      apb_wait(1);
      continue;
    end
    value++;
    written.push_back(value);
    apb_access(1, REG_FLOW_SEL, 32'(flow), rdata, slverr, done);
    apb_access(1, REG_FLOW_WINV, 32'(value), rdata, slverr, done);
    apb_access(1, REG_FLOW_SEL, 32'(flow), rdata, slverr, done);
    apb_access(0, REG_FLOW_WINV, 0, rdata, slverr, done);
    if (done && !slverr) begin
      int found [$];
      reads++;
      found = written.find_first with (item == int'(rdata));
      if (found.size() == 0) tb_error($sformatf("FLOW_WINV of flow %0d reads %08h, which was never written", flow, rdata));
    end
    apb_access(0, REG_ID, 0, rdata, slverr, done);
    if (done && !slverr && rdata != ID_VALUE) tb_error($sformatf("ID reads %08h among weight accesses", rdata));
  end
  tb_note($sformatf("%0d weights written to flow %0d, %0d read back", written.size() - 1, flow, reads));
endtask

task automatic test_resetedge();
  int flow;

  reset_check_pkg::enabled = 1;
  flow = 6 * FLOWS + 1000;
  start_random_traffic();
  apb_traffic_on = 1;
  fork
    apb_traffic(flow);
    begin
      core_wait(500);

      // Core reset 30 ps before a core_clk edge
      before_edge(8, 0.03);
      core_reset(CORE_RESET_NS);
      recover_core();
      for (int port = 0; port < PORTS; port++) grant_base[port] = sb.departed[port];
      core_wait(300);

      // Each port reset 20 ps before an edge of its clock
      for (int port = 0; port < PORTS; port++) begin
        before_edge(port, 0.02);
        port_reset(port, PORT_RESET_NS);
        core_wait(60);
      end
      core_wait(200);

      // APB reset 40 ps before an apb_clk edge
      before_edge(9, 0.04);
      apb_reset(APB_RESET_NS);
      apb_wait(40);
      apb_traffic_on = 0;
    end
  join
  sb.winv[flow] = 'h100;

  drain(8000);
  sb.forget_lossable();
  check_idle();
endtask
