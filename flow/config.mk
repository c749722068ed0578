# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Cell libraries of the three threshold flavours at one corner
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(call corner_libs,SS)
export FAST_LIBS = $(call corner_libs,FF)
export TYPICAL_LIBS = $(call corner_libs,TT)

# The SRAMs have a typical view only, which serves at both corners under the SDC's wider derate.
export MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib

# The router takes eight threads of the machine's fifteen, which it shares with other work.
export THREADS = 8

# SYNTHESIS
# Setup is met at the slow corner, so synthesis maps to it with all three flavours.
export SYNTH_LIBS = $(SLOW_LIBS)
export SYNTH_SDC = constraints/flow.sdc

# Flops without a scan twin (Q outputs, falling edge, set and reset), latches and scan flops are kept out, so every register takes the scan flop by the later swap.
# The fractional-drive cells stay out as in the kit's reference flow, which bars them to ease routing congestion.
export SYNTH_DONT_USE = DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Layout repairs keep to the same cells, but for the scan flops, which the layout puts in itself.
export LAYOUT_DONT_USE = $(filter-out SDF*,$(SYNTH_DONT_USE))

# FLOORPLAN
export CORE_UTILIZATION = 48
export CORE_ASPECT = 5.0

# Repair, clock tree and hold buffers add about this share of the scan netlist's cell area by routing, so the core is sized for it up front.
export CELL_GROWTH = 8

# The core fixed at RTL freeze, from route-7's routed area at 48%: 438 rows and 1,367 steps of 0.432 um. The
# floorplan takes it as it stands and reports the utilization that the estimate above gives it.
export CORE_WIDTH = 590.544
export CORE_HEIGHT = 118.260

# Margin between core and die: 8 rows and 45 M4 pitches, so the south-flush macros' pins land on M4 tracks.
export CORE_MARGIN = 2.16

# The strip above the bank stacks carries the pair buses on M2, M4 and M6, and must stay at least this tall.
export MIN_STRIP = 10.8

# MACROS
# Channel between the two banks of a pair, for the bank registers, muxes and SRAM hold buffers.
export BANK_CHANNEL = 30

# Gap between a pair and its check store; their backs face each other and nothing is placed there.
export STORE_GAP = 1.08

# Least gap between the two macros of a bank stack: the M4 corner spacing of the technology LEF.
export MACRO_STACK_GAP = 0.048

# Rows stop this far from every macro edge, leaving the M4 pins reachable and the gap between facing backs free of rows.
export MACRO_ROW_HALO = 1.08

# PINS
export PIN_LAYER = M5

# POWER
# M1 and M2 follow the rails. M5 pairs every 5.4 um keep each rail's run to a via stack short, since the rails are thin.
export GRID_M5_WIDTH = 0.12
export GRID_M5_PITCH = 5.4
export GRID_M6_WIDTH = 0.288
export GRID_M6_PITCH = 5.4
export GRID_M7_WIDTH = 0.544
export GRID_M7_PITCH = 10.8

# M8 runs edge to edge and M9 carries the block pins; both are wide, since M9 is thin and feeds the whole block.
export GRID_M8_WIDTH = 1.6
export GRID_M8_PITCH = 10.8
export GRID_M9_WIDTH = 1.6
export GRID_M9_PITCH = 21.6

# Rows of cuts in each via of the stacks from the M5 straps over a macro up to M8; two rows keep the stack's
# M6 pads under the deck's 640 nm.
export GRID_MACRO_STACK_ROWS = 2

# The deck wants 45 nm between V6 cuts and wider spacing on V8 than the generated arrays give.
export GRID_V6_CUT_PITCH = 0.078
export GRID_V8_CUT_PITCH = 0.114

# TAPS
export TAP_CELL = TAPCELL_ASAP7_75t_R

# Each row gets a tap every twice this distance, offset by this distance from its neighbours, so a shared well has one
# every 25 um and no cell lies more than about 13 um from a tap, well inside the kit's 30 um.
export TAP_DISTANCE = 25

# SCAN
export SCAN_CHAINS = 8

# Once the tree stands, each chain runs leaf by leaf. From a leaf it steps to the first of the next four leaves of
# the placed order whose clock comes at most 2 ps after the present one's at the fast corner, else to the earliest.
# On route-9's tree this left 55 scan inputs below the hold margin before repair, against 1,430 in the placed order.
export SCAN_ORDER_WINDOW = 4
export SCAN_ORDER_STEP = 2

# A chain runs through its band in stripes of 20 rows, which keeps most hops within a few microns.
export SCAN_STRIPE = 5.4

# SPARE CELLS
# Clusters for metal-only changes, one in each tile of at most this pitch that holds a register. Each holds the
# functions that the routed netlist uses most, small enough to drive a local net, and one scan flop with its clock
# tied off. The specification's section Spare cells derives the mix and the pitch.
export SPARE_PITCH = 26
export SPARE_REACH = 22
export SPARE_SEARCH = 4.32
export SPARE_CELLS = inv0:INVx2_ASAP7_75t_R inv1:INVx2_ASAP7_75t_R buf0:BUFx2_ASAP7_75t_R buf1:BUFx2_ASAP7_75t_R \
  nand2:NAND2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R and2:AND2x2_ASAP7_75t_R or2:OR2x2_ASAP7_75t_R \
  aoi21:AOI21x1_ASAP7_75t_R oai21:OAI21x1_ASAP7_75t_R ao22:AO22x1_ASAP7_75t_R xor2:XOR2x1_ASAP7_75t_R \
  flop:SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R

# PLACEMENT
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# The lanes and the centre may pack to this density around the rotators, which keeps the 448-bit words short;
# the rows average about 45% once the macros are taken out, and the global route then shows no overflow.
export PLACE_DENSITY = 0.72

# CLOCK TREE
# The platform prices clock wires far above what M5 and the layers over it give, which overstates the tree's delay.
export CLOCK_WIRE_LAYER = M5

# The root and the tree take only the kit's strongest buffers. With the weaker ones the tree builder put BUFx4
# and BUFx8 on long wires, which the global routes then found up to 80 ps slower than it had reckoned. In LVT
# the tree came to 348 ps of insertion in route-7, 2 ps inside the specification's 350, with seven buffers
# from the root to a gated register. SLVT buffers cut each stage's delay, for a few hundred SLVT cells.
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TREE_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Skew left to the tree builder, which keeps 30 ps of the specification's 80 for routing and the corners.
export CLOCK_MAX_SKEW = 50

# REPAIR
# Setup is aimed a little past met, since routing and extraction still move it by a few ps.
export SETUP_MARGIN = 5

# Hold is aimed past met by the few ps that flat timing at the array's top reads worse than the block alone.
export HOLD_MARGIN = 5

# GLOBAL ROUTE
# Capacity held back for the detailed router: most on M2 and M3, where every cell pin is reached, and a fifth
# above, where only the bank buses crowd, over the stacks on M6.
export ROUTE_ADJUST_M2 = 0.45
export ROUTE_ADJUST_M3 = 0.3
export ROUTE_ADJUST_UPPER = 0.2

# Detailed routing starts only if setup on the global routes is no worse than this, in ps; it gains a little
# back in extraction.
export ROUTE_LEAST_SLACK = -5

# FILL
# Each threshold flavour has its own fillers, which the filler placement takes by the implant of the cells
# beside a gap. The narrow filler closes gaps of one site, which no other cell fits.
export FILL_CELLS = $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# ECO
# Sign-off extracts the routed layout afresh, and the round reads that extraction when it is newer.
export ECO_SPEF_SLOW = build/signoff/twister/parasitics/SS.spef
export ECO_SPEF_FAST = build/signoff/twister/parasitics/FF.spef
export ECO_HOLD_MARGIN = 2

# GDS
export CELL_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*

# The specification bounds the clock slew at the typical corner at 60 ps; the round holds the slow corner's,
# which is never less, to the same number.
export ECO_CLOCK_SLEW = 60
export ECO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
