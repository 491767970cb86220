TESTS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_DIR := $(patsubst %/,%,$(dir $(TESTS_DIR)))
BUILD ?= $(MODEL_DIR)/../build/modeltest

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror

LIBRARY := $(BUILD)/librrsmodel.a
OBJECT_DIR := $(BUILD)/tests
SOURCES := $(wildcard $(TESTS_DIR)/*.cpp)
OBJECTS := $(patsubst $(TESTS_DIR)/%.cpp,$(OBJECT_DIR)/%.o,$(SOURCES))
PROGRAM := $(BUILD)/model_tests

all: $(PROGRAM)

run: $(PROGRAM)
	$(PROGRAM)

# planted model faults, each of which must fail a test
faults:
	$(TESTS_DIR)/faults.sh $(BUILD)/faults

# the model's own makefile decides whether the library is stale
$(LIBRARY): FORCE
	$(MAKE) -C $(MODEL_DIR) BUILD=$(BUILD)

$(PROGRAM): $(OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(OBJECTS) $(LIBRARY) -o $@

$(OBJECT_DIR)/%.o: $(TESTS_DIR)/%.cpp $(TESTS_DIR)/check.h $(TESTS_DIR)/reference.h $(MODEL_DIR)/rrs_model.h | $(OBJECT_DIR)
	$(CXX) $(CXXFLAGS) -I$(MODEL_DIR) -I$(TESTS_DIR) -c $< -o $@

$(OBJECT_DIR):
	mkdir -p $@

clean:
	rm -f $(OBJECTS) $(PROGRAM)

FORCE:

.PHONY: all run faults clean FORCE
