Detailed routing: access to the register files' pins
=====================================================

Runs route-1 and route-2.

Global routing passed, but detailed routing stopped after 21 rounds with 2,368 violations, 2,200 of them metal,
end-of-line and corner spacing on M4 at the pin columns of 7 of the 24 macros. Where an M5 track crosses a macro's
M4 pin, the router drops a V4 via onto the pin, and the via's M4 enclosure reaches 7 nm past the pin's inner end,
within 17 nm of the macro's own M4 supply stripes. Only macros whose x position put an M5 track over the pins had
it.

The route stage now covers each macro's pin column (0.1 um deep, the part of the edge that its M4 obstruction
leaves free) with an M5 obstruction while routing, and removes the covers afterwards, so every pin is reached by an
M4 stub from the channel. The router then closed in 5 rounds (25 s) with no violation. Placing the macros so that no
M5 track crosses a pin column would remove the need for the covers.
