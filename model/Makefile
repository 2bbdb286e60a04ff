# Schedule cycle model build

BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra

$(BUILD)/schedule_core: schedule_core.cpp
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -pthread -o $@ $<

.PHONY: clean
clean:
	rm -f $(BUILD)/schedule_core
