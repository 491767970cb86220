#include "kernel.h"

#include <cstdarg>

namespace tb {

Log& Log::get() {
  static Log log;
  return log;
}

void Log::error(const char* format, ...) {
  ++errors_;
  if (errors_ > 200) return;
  va_list args;
  va_start(args, format);
  std::fprintf(stdout, "%12.3f us ERROR ", kernel_ ? kernel_->now() / 1e6 : 0.0);
  std::vfprintf(stdout, format, args);
  std::fputc('\n', stdout);
  va_end(args);
  if (errors_ == 200) std::fprintf(stdout, "further errors are counted but not printed\n");
  std::fflush(stdout);
}

void Log::info(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::fprintf(stdout, "%12.3f us ", kernel_ ? kernel_->now() / 1e6 : 0.0);
  std::vfprintf(stdout, format, args);
  std::fputc('\n', stdout);
  va_end(args);
  std::fflush(stdout);
}

void Log::note_unchecked(const std::string& what) {
  for (const auto& item : unchecked_)
    if (item == what) return;
  unchecked_.push_back(what);
}

void Kernel::step() {
  if (!started_) {
    started_ = true;
    before_ = pins_;
    evaluate();
  }

  Time next = device_.next_event();
  if (!queue_.empty() && queue_.top().time < next) next = queue_.top().time;
  if (next == kNever) {
    TB_ERROR("nothing left to simulate");
    now_ = kNever - 1;
    return;
  }
  now_ = next;

  before_ = pins_;
  while (!queue_.empty() && queue_.top().time == now_) {
    auto action = std::move(const_cast<Event&>(queue_.top()).action);
    queue_.pop();
    action();
  }

  evaluate();
}

void Kernel::evaluate() {
  device_.eval(pins_, now_);
  ++evaluations_;
  for (auto& observer : observers_)
    if (observer) observer(before_);
}

bool Kernel::run_until(const std::function<bool()>& done, Time limit) {
  while (!done()) {
    if (now_ >= limit) return false;
    step();
  }
  return true;
}

}  // namespace tb
