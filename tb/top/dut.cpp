#include "dut.h"

#include "Vtb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {

SenderDevice::SenderDevice(const std::string& coverage_file, uint64_t power_up)
    : context_(std::make_unique<VerilatedContext>()), coverage_file_(coverage_file) {
  context_->fatalOnError(false);

  // Initial values are drawn when the model is built, so the seed goes first. An $error
  // then lets the run go on, so that a test from a random state still checks the pins after
  // an RTL assertion.
  if (power_up) {
    context_->randReset(2);
    context_->randSeed(int(power_up & 0x7FFFFFFF));
    context_->errorLimit(1 << 30);
  }
  top_ = std::make_unique<Vtb_top>(context_.get());
}

SenderDevice::~SenderDevice() = default;

void SenderDevice::eval(Pins& pins, Time now) {
  Vtb_top& top = *top_;
  context_->time(now);
  top.osc_clk = pins.osc_clk;
  top.rgmii_rxc = pins.rgmii_rxc;
  top.rgmii_rx_ctl = pins.rgmii_rx_ctl;
  top.rgmii_rxd = pins.rgmii_rxd;
  top.mdio_pull_low = pins.mdio_pull_low;
  top.link_rx_clk = pins.link_rx_clk;
  top.link_rx_frame = pins.link_rx_frame;
  top.link_rx_data = pins.link_rx_data;
  top.spi_sck = pins.spi_sck;
  top.spi_cs_n = pins.spi_cs_n;
  top.spi_mosi = pins.spi_mosi;

  top.eval();

  pins.rgmii_txc = top.rgmii_txc;
  pins.rgmii_tx_ctl = top.rgmii_tx_ctl;
  pins.rgmii_txd = top.rgmii_txd;
  pins.mdc = top.mdc;
  pins.mdio = top.mdio_level;
  pins.phy_reset_n = top.phy_reset_n;
  pins.link_tx_clk = top.link_tx_clk;
  pins.link_tx_frame = top.link_tx_frame;
  pins.link_tx_data = top.link_tx_data;
  pins.spi_miso = top.spi_miso;
  pins.reload_n = top.reload_n;
  pins.probe_rst_rx = top.probe_rst_rx;
  pins.probe_rst_tx = top.probe_rst_tx;
  pins.probe_rst_core = top.probe_rst_core;
  pins.probe_rst_link_rx = top.probe_rst_link_rx;
  pins.probe_rst_link_tx = top.probe_rst_link_tx;
  pins.probe_unit_rst_rx = top.probe_unit_rst_rx;
  pins.probe_unit_rst_core = top.probe_unit_rst_core;
  pins.probe_cmd_taken = top.probe_cmd_taken;
  pins.probe_cmd_accepted = top.probe_cmd_accepted;
  pins.probe_cmd_rejected = top.probe_cmd_rejected;
  pins.probe_event = top.probe_event;
  pins.probe_head = top.probe_head;
  pins.probe_read = top.probe_read;
  pins.probe_pop = top.probe_pop;
  pins.probe_commit = top.probe_commit;

  // an $error or $fatal in the RTL fails the test
  if (context_->gotError() || context_->gotFinish() || context_->errorCount())
    if (!reported_) {
      reported_ = true;
      TB_ERROR("the RTL reported an error or finished (see the messages above)");
    }
}

Time SenderDevice::next_event() {
  return top_->eventsPending() ? top_->nextTimeSlot() : kNever;
}

bool SenderDevice::stopped() const { return context_->gotFinish(); }

void SenderDevice::finish() {
  top_->final();
#if VM_COVERAGE
  if (!coverage_file_.empty()) context_->coveragep()->write(coverage_file_.c_str());
#endif
}

}  // namespace tb
