MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(MODEL_DIR)/../build/model

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
AR ?= ar

SOURCES := $(wildcard $(MODEL_DIR)/*.cpp)
OBJECTS := $(patsubst $(MODEL_DIR)/%.cpp,$(BUILD)/%.o,$(SOURCES))

$(BUILD)/librrsmodel.a: $(OBJECTS)
	rm -f $@
	$(AR) rcs $@ $^

$(BUILD)/%.o: $(MODEL_DIR)/%.cpp $(MODEL_DIR)/rrs_model.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(OBJECTS) $(BUILD)/librrsmodel.a

.PHONY: clean
