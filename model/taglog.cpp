#include "rrs_model.h"

#include <algorithm>
#include <stdexcept>
#include <tuple>

namespace rrs {

std::array<uint32_t, 4> TagReport::words() const {
  return {uint32_t(cid) | uint32_t(volume & 0x1F) << 16 | uint32_t(kind) << 24, block, expected,
          received};
}

bool operator==(const TagReport& a, const TagReport& b) { return a.words() == b.words(); }
bool operator<(const TagReport& a, const TagReport& b) { return a.words() < b.words(); }

std::array<uint32_t, 16> TagLogState::words() const {
  std::array<uint32_t, 16> words{};
  for (size_t entry = 0; entry < entries.size() && entry < kTagLogEntries; ++entry) {
    std::array<uint32_t, 4> own = entries[entry].words();
    std::copy(own.begin(), own.end(), words.begin() + 4 * entry);
  }
  return words;
}

bool operator<(const TagLog::Branch& a, const TagLog::Branch& b) {
  return std::tie(a.position, a.state.count, a.state.entries, a.choices) <
         std::tie(b.position, b.state.count, b.state.entries, b.choices);
}

namespace {

template <typename T>
void unique_sorted(std::vector<T>& items) {
  std::sort(items.begin(), items.end());
  items.erase(std::unique(items.begin(), items.end(),
                          [](const T& a, const T& b) { return !(a < b) && !(b < a); }),
              items.end());
}

}  // namespace

size_t TagLog::add(Variants variants) {
  if (variants.empty())
    throw std::invalid_argument("tag log slot without a variant");
  slots_.push_back(std::move(variants));
  return slots_.size() - 1;
}

// a branch that took a variant which the slot no longer has is gone
void TagLog::update(size_t slot, Variants variants) {
  if (variants.empty())
    throw std::invalid_argument("tag log slot without a variant");
  slots_.at(slot) = std::move(variants);
  const Variants& kept = slots_[slot];
  branches_.erase(std::remove_if(branches_.begin(), branches_.end(),
                                 [&](const Branch& branch) {
                                   auto taken = branch.choices.find(slot);
                                   return taken != branch.choices.end() && !kept.count(taken->second);
                                 }),
                  branches_.end());
}

// closed slots never change again, so their choices no longer tell branches apart
void TagLog::settle(size_t settled) {
  for (Branch& branch : branches_)
    branch.choices.erase(branch.choices.begin(), branch.choices.lower_bound(settled));
  unique_sorted(branches_);
}

std::vector<TagLog::Branch> TagLog::reach(const Branch& from, size_t low, size_t high,
                                          size_t settled) const {
  std::vector<Branch> result;
  std::vector<Branch> frontier{from};
  for (size_t position = from.position;; ++position) {
    if (position >= low)
      result.insert(result.end(), frontier.begin(), frontier.end());
    if (position >= high)
      break;

    std::vector<Branch> next;
    for (const Branch& branch : frontier) {
      for (const auto& [key, report] : slots_[position]) {
        Branch taken = branch;
        taken.position = position + 1;
        if (position >= settled)
          taken.choices[position] = key;
        if (report) {
          if (taken.state.entries.size() < kTagLogEntries)
            taken.state.entries.push_back(*report);
          if (taken.state.count < kTagCountLimit)
            ++taken.state.count;
        }
        next.push_back(std::move(taken));
      }
    }
    unique_sorted(next);
    frontier = std::move(next);
  }
  return result;
}

std::vector<TagLog::Branch> TagLog::reach_all(size_t settled) const {
  std::vector<Branch> all;
  for (const Branch& branch : branches_) {
    std::vector<Branch> own = reach(branch, settled, slots_.size(), settled);
    all.insert(all.end(), own.begin(), own.end());
  }
  unique_sorted(all);
  return all;
}

std::vector<TagLogState> TagLog::states(size_t settled) const {
  std::vector<TagLogState> result;
  for (const Branch& branch : reach_all(settled))
    result.push_back(branch.state);
  std::sort(result.begin(), result.end(), [](const TagLogState& a, const TagLogState& b) {
    return std::tie(a.count, a.entries) < std::tie(b.count, b.entries);
  });
  result.erase(std::unique(result.begin(), result.end(),
                           [](const TagLogState& a, const TagLogState& b) {
                             return a.count == b.count && a.entries == b.entries;
                           }),
               result.end());
  return result;
}

bool TagLog::observe_count(size_t settled, uint32_t count) {
  std::vector<Branch> kept;
  for (Branch& branch : reach_all(settled))
    if (branch.state.count == count)
      kept.push_back(std::move(branch));
  if (kept.empty())
    return false;
  branches_ = std::move(kept);
  return true;
}

bool TagLog::observe(size_t settled, const std::array<uint32_t, 17>& count_and_words) {
  std::vector<Branch> kept;
  for (Branch& branch : reach_all(settled)) {
    std::array<uint32_t, 16> words = branch.state.words();
    if (branch.state.count == count_and_words[0] &&
        std::equal(words.begin(), words.end(), count_and_words.begin() + 1))
      kept.push_back(std::move(branch));
  }
  if (kept.empty())
    return false;
  branches_ = std::move(kept);
  return true;
}

// the clear meets every report still in flight in either order
void TagLog::clear(size_t settled, uint32_t value) {
  std::vector<Branch> next;
  for (Branch& branch : reach_all(settled)) {
    if (branch.state.count == (value & 0xFFFF))
      branch.state = TagLogState{};
    next.push_back(std::move(branch));
  }
  unique_sorted(next);
  branches_ = std::move(next);
}

// reports of the commands so far can no longer arrive
void TagLog::reset() {
  Branch empty;
  empty.position = slots_.size();
  branches_ = {empty};
}

}  // namespace rrs
