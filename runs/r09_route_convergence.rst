r09: routing convergence in the slot columns
============================================

Global routing of the full-size block overflowed in the bit-slice columns
(r07), and 11,700 scan inputs needed hold buffers after the clock tree. This
series found three causes and fixed each of them in the flow. The RTL did
not change.

* Scan chains were stitched by location before the tree, so most links
  joined flip-flops on different clock leaves and missed hold by the skew
  between them. Each chain is now put in the order of its clock leaves
  after the tree (d2df717).
* The slot region was sized at 60% density as synthesized, and the clock
  tree, buffering and repair took it to 75 to 80%. It is now sized at 45%
  (83e6ef9) and starts at the west edge of the band between the macros
  rather than under line-buffer bank 3 (cc3b2b7).
* A column of 355 registers in one stack put a flip-flop in every row at
  one x over 96 um. The flip-flops' own M2 shapes closed M2 across the
  stack, and the overflow ran along those stacks. A column now has two or
  more stacks at its outer places, each with a register in every second
  row, and the stacks take turns in the rows (b47e6fc).

Two smaller changes came with them. The estimate register file stands in
R0 like the residual file, because in MY its pins kept 22 router faults
with 2 shorts (d5e3092), and the column registers' padding leaves out a
site that two registers would both claim (7d1cc17). The placement density
target went from 0.60 to 0.55 (636a159).

What was run
------------

Every trial ran from a clean export whose flow files match the named
commit, with 8 threads, through global routing. The netlist is the
synthesis of the RTL as last changed in 6505ed8, 99,734 cells, in every
run. Trials e3,
e5 and e6 were also routed in detail past the overflow stop and finished
with extraction. The sign-off timing and electrical checks
(``--only slack,electrical``) ran once, on e5.

====  =========  ==========================================================
run   commit     change
====  =========  ==========================================================
e0    449da7e    none (the starting point)
e1    d2df717    scan chains in clock-leaf order, on e0's placement
e2    83e6ef9    region at 45%, estimate file in R0, padding rule
e3    cc3b2b7    region from the band's west edge
e4    cc3b2b7    placement density 0.50 (not taken)
e5    b47e6fc    stacks with a register in every second row, side by side
e6    b47e6fc    stacks at the outer places of each column
e7    636a159    placement density 0.55
e8    636a159    placement density 0.52 (not taken)
====  =========  ==========================================================

Results
-------

Setup is at SS and hold at FF, on global routes after the flow's repairs.
Overflow is the count of gcell edges over capacity after those repairs,
each by one track from e2 on.

====  ===========  ===========  ========  ==========  =========  =======  ========
run   hold bufs,   hold bufs,   overflow  die over    setup      TNS      hold
      tree         global rt.   (edges)   capacity    (ps)       (ps)     (ps)
====  ===========  ===========  ========  ==========  =========  =======  ========
e0    14,634       1,124        363       11.7%       -28.0      -318.7   +9.6
e1    2,628        2,229        891       7.7%        +3.7       0        +10.5
e2    2,719        2,759        106       12.1%       -7.4       -21.0    +10.0
e3    2,649        2,194        173       7.9%        +10.7      0        +10.1
e4    1,940        1,823        172       6.1%        +2.5       0        +10.2
e5    2,164        1,636        71        5.8%        +11.2      0        +10.2
e6    2,093        1,302        46        7.2%        +9.5       0        +10.1
e7    2,196        1,648        11        5.6%        +9.3       0        +10.5
e8    2,236        1,732        24        5.4%        +11.4      0        +10.1
====  ===========  ===========  ========  ==========  =========  =======  ========

The chain order took the links between two clock leaves from 16,769 to
1,254 and the scan inputs that missed hold from 11,709 to 1,445::

  scan_reorder: 16 chains follow their clock leaves, links between two leaves 16769 before and 1254 after
  [INFO RSZ-0046] Found 1445 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2628 hold buffers.

The overflow counts move by tens of edges between runs that differ only
in the placement density, so e4 and e8 were judged as no gain. In e5 the
overflow sat on the x of a few columns whose two stacks stood side by side
and, taking turns in the rows, closed M2 over two flip-flop widths; e6
puts them at the column's outer places. The last edges lie over single
stacks (capacity 14 to 23 tracks against about 24 elsewhere).

Detailed routing and extraction
-------------------------------

====  ======================  ==============  ==================  =============
run   overflow before         router faults   antenna faults      setup after
                                                                  extraction
====  ======================  ==============  ==================  =============
e3    173 edges               0               0                   +4.6 ps
e5    71 edges                0               0                   +11.8 ps
e6    46 edges                0               0                   +7.0 ps
====  ======================  ==============  ==================  =============

Detailed routing took 1.5 to 2 minutes and 2.7 GB. The estimate file
routed clean in R0. On e5, sign-off's timing met setup in both modes at SS,
TT and FF, and missed hold at FF by 2.4 ps on four line-buffer write-data
inputs::

  fail hold/func/FF: -0.002372 ns (at least 0), u_packet_decoder.wr_data[33]$_DFF_P_/QN to
    u_line_buffer.g_bank[2].u_ram.u_macro/wd_in[33]; 4 of 45684 endpoints miss, by 0.003768 ns in all

The flow's own extraction of the same layout gave -3.8 ps on that path,
where the global routes had estimated +27.5 ps. The launching register sits
behind the packet decoder's clock gate at 146 ps and bank 2 is clocked at
195 ps, with the SRAM's 50 ps hold time. The final stage now repairs hold
on the extracted routed layout (9e13f8d). On e5 it added 751 buffers in
39 s, took hold from -3.8 to +12.3 ps and left setup at +11.8 ps, with no
router violation.

The flow's stop after global routing now allows up to 20 edges one track
over, after a last full route of the repaired netlist, which took e7 from 11
to 8 edges. A new check after detailed routing stops the run on any
violation (98c95fb).

Open
----

- Global routing still ends with a few single-track overflows over the
  register stacks. Detailed routing cleared them in every trial, but the
  flow's stop allows them instead of reaching zero.
- The SRAM clocks arrive about 50 ps after the registers that feed them,
  which costs the hold buffers at their inputs (about 750 added on the
  extracted layout of e5).
- The check after detailed routing has not yet been seen to stop a run.
