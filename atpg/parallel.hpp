#pragma once

#include <atomic>
#include <exception>
#include <mutex>
#include <thread>
#include <vector>

namespace atpg {

// Runs work(index, thread) for every index below count on up to `threads`
// threads. The first exception of any thread is passed on.
template <typename Work> void parallel(int count, int threads, Work &&work) {
  std::atomic<int> next{0};
  std::exception_ptr failure;
  std::mutex guard;
  auto body = [&](int thread) {
    try {
      for (int index = next++; index < count; index = next++)
        work(index, thread);
    } catch (...) {
      std::lock_guard<std::mutex> lock(guard);
      if (!failure)
        failure = std::current_exception();
      next = count;
    }
  };
  int used = std::max(1, std::min(threads, count));
  std::vector<std::thread> pool;
  for (int thread = 1; thread < used; ++thread)
    pool.emplace_back(body, thread);
  body(0);
  for (std::thread &item : pool)
    item.join();
  if (failure)
    std::rethrow_exception(failure);
}

} // namespace atpg
