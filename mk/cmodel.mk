# C++ model, lwmodel, lwscene and generated cases

CMODEL_CXX := g++
CMODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -Imodel/include -MMD -MP
CMODEL_SOURCES := $(wildcard model/src/*.cpp)
CMODEL_TESTS := $(wildcard model/tests/*.cpp)
CMODEL_DIR := build/cmodel
CMODEL_K560_DIR := build/cmodel/k560

# One build per K. Every object, tool and test is rebuilt in each variant,
# because LW_K changes defaults in the header.
define cmodel_variant
$(1)/obj/%.o: model/src/%.cpp
	@mkdir -p $$(@D)
	$$(CMODEL_CXX) $$(CMODEL_CXXFLAGS) $(2) -c $$< -o $$@

$(1)/obj/tools/%.o: model/tools/%.cpp
	@mkdir -p $$(@D)
	$$(CMODEL_CXX) $$(CMODEL_CXXFLAGS) $(2) -c $$< -o $$@

$(1)/obj/cases/%.o: tests/cases/%.cpp
	@mkdir -p $$(@D)
	$$(CMODEL_CXX) $$(CMODEL_CXXFLAGS) $(2) -c $$< -o $$@

$(1)/obj/tests/%.o: model/tests/%.cpp
	@mkdir -p $$(@D)
	$$(CMODEL_CXX) $$(CMODEL_CXXFLAGS) $(2) -c $$< -o $$@

$(1)/liblapwing_model.a: $(patsubst model/src/%.cpp,$(1)/obj/%.o,$(CMODEL_SOURCES))
	rm -f $$@
	ar rcs $$@ $$^

$(1)/lwmodel: $(1)/obj/tools/lwmodel.o $(1)/liblapwing_model.a
	$$(CMODEL_CXX) -o $$@ $$^

$(1)/lwscene: $(1)/obj/cases/lwscene.o $(1)/liblapwing_model.a
	$$(CMODEL_CXX) -o $$@ $$^

$(1)/tests/%: $(1)/obj/tests/%.o $(1)/liblapwing_model.a
	@mkdir -p $$(@D)
	$$(CMODEL_CXX) -o $$@ $$^

-include $$(wildcard $(1)/obj/*.d $(1)/obj/*/*.d)
endef

$(eval $(call cmodel_variant,$(CMODEL_DIR),))
$(eval $(call cmodel_variant,$(CMODEL_K560_DIR),-DLW_K=560))

CMODEL_VARIANTS := $(CMODEL_DIR) $(CMODEL_K560_DIR)
CMODEL_TARGETS := $(foreach dir,$(CMODEL_VARIANTS),$(dir)/liblapwing_model.a $(dir)/lwmodel $(dir)/lwscene)
CMODEL_TEST_PROGRAMS := $(foreach dir,$(CMODEL_VARIANTS),\
  $(patsubst model/tests/%.cpp,$(dir)/tests/%,$(CMODEL_TESTS)))

.PHONY: cmodel cmodel-test cases

# Objects of the test programs are intermediate files to make; keep them.
.SECONDARY: $(foreach dir,$(CMODEL_VARIANTS),$(patsubst model/tests/%.cpp,$(dir)/obj/tests/%.o,$(CMODEL_TESTS)))

cmodel: $(CMODEL_TARGETS)

# Every test program runs in both variants, each with its own lwmodel. A test
# that fails or does not start counts as failed, and the target fails after
# all have run.
cmodel-test: $(CMODEL_TARGETS) $(CMODEL_TEST_PROGRAMS)
	@passed=0; failed=0; \
	for test in $(CMODEL_TEST_PROGRAMS); do \
	  variant=$${test%/tests/*}; \
	  echo "== $$test"; \
	  if LWSCENE=$$variant/lwscene LWMODEL=$$variant/lwmodel LW_TEST_DIR=$$variant/work/$${test##*/} $$test; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$test"; fi; \
	done; \
	echo "cmodel-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Generated cases
CASES_DIR := build/cases
CASES := full short tiny right-lost-one left-lost-two flat noisy
case_full := --width 1280 --height 800 --frames 3
case_short := --width 256 --height 128 --frames 3
case_tiny := --width 128 --height 64 --frames 3
case_right-lost-one := --width 256 --height 128 --frames 4 --drop R:2
case_left-lost-two := --width 256 --height 128 --frames 5 --drop L:2 --drop L:3
case_flat := --width 256 --height 128 --frames 3 --flat L:1
case_noisy := --width 640 --height 480 --frames 3 --noise 2

cases: $(foreach name,$(CASES),$(CASES_DIR)/$(name)/model.txt)

$(CASES_DIR)/%/model.txt: $(CMODEL_DIR)/lwscene $(CMODEL_DIR)/lwmodel mk/cmodel.mk
	rm -rf $(@D)
	$(CMODEL_DIR)/lwscene --out $(@D) $(case_$*)
	$(CMODEL_DIR)/lwmodel --descriptors --left $(@D)/L%04d.pgm --right $(@D)/R%04d.pgm \
	  --first 0 --count $$(sed -n 's/^frames //p' $(@D)/truth.txt) > $@.partial
	mv $@.partial $@
