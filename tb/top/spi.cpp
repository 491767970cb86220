#include "spi.h"

namespace tb {

namespace {
constexpr unsigned kBits = 56;
constexpr Time kLead = 50 * kNs;
constexpr Time kLag = 50 * kNs;
constexpr Time kGap = 100 * kNs;
}  // namespace

SpiMaster::SpiMaster(Kernel& kernel) : kernel_(kernel) {
  kernel_.watch([this](const Pins& before) {
    if (kernel_.pins().spi_miso != before.spi_miso) last_miso_change_ = kernel_.now();
  });
}

void SpiMaster::transfer(bool read, uint16_t address, uint32_t data,
                         std::function<void(uint32_t)> done, unsigned bits,
                         std::function<void()> taken) {
  uint64_t mosi = (uint64_t(read) << 55) | (uint64_t(address & 0x7FFF) << 40) | data;
  queue_.push_back(Transfer{mosi, read, bits, std::move(done), std::move(taken)});
  if (!active_) begin();
}

void SpiMaster::begin() {
  if (queue_.empty()) return;
  current_ = std::move(queue_.front());
  queue_.pop_front();
  active_ = true;
  miso_ = 0;
  Pins& pins = kernel_.pins();
  pins.spi_cs_n = 0;
  pins.spi_mosi = (current_.mosi >> (kBits - 1)) & 1;
  kernel_.after(kLead, [this] { rise(0); });
}

void SpiMaster::rise(unsigned bit) {
  // MISO is taken as it stands at the edge, the latest point the slave allows
  Pins& pins = kernel_.pins();
  miso_ = (miso_ << 1) | (pins.spi_miso & 1);
  if (current_.read && bit >= 24) {
    int64_t setup = static_cast<int64_t>(kernel_.now() - last_miso_change_);
    if (setup < worst_setup_) worst_setup_ = setup;
  }
  pins.spi_sck = 1;
  if (bit + 1 == kBits) {
    last_write_edge_ = kernel_.now();
    if (current_.taken) current_.taken();
  }
  kernel_.after(kPeriod / 2, [this, bit] { fall(bit); });
}

void SpiMaster::fall(unsigned bit) {
  Pins& pins = kernel_.pins();
  pins.spi_sck = 0;
  if (bit + 1 >= current_.bits) {
    kernel_.after(kLag, [this] { end(); });
    return;
  }
  pins.spi_mosi = (current_.mosi >> (kBits - 2 - bit)) & 1;
  kernel_.after(kPeriod / 2, [this, bit] { rise(bit + 1); });
}

void SpiMaster::end() {
  Pins& pins = kernel_.pins();
  pins.spi_cs_n = 1;
  pins.spi_mosi = 0;
  uint32_t data = static_cast<uint32_t>(miso_ & 0xFFFFFFFFu);
  auto done = std::move(current_.done);
  kernel_.after(kGap, [this] {
    active_ = false;
    begin();
  });
  if (done) done(data);
}

}  // namespace tb
