ECO route with held released wires, on the database read from .odb
===================================================================

Runs ``eco-route-5`` are trials of holding the released wires during the
ECO's route: the wires of the 1,825 changed nets taken away on the
repair stage's database of ``eco-route-3`` (``5_repair.odb``), every other
net with wires (26,738) made special, its own shapes copied as special
wires, and the router run on the rest. The database was read from the
``.odb`` as the other stages read it. 4 to 6 threads, one detailed-route
iteration each unless said.

What was seen
-------------

- The global router alone, then taking the copies away again: ran through,
  every held wire in place.
- Global and detailed route (one iteration): the first iteration left
  1,436 Metal2 shorts, the router printed its summary, and the process
  stopped with ``malloc_consolidate(): invalid chunk size`` and signal 6
  before the script's next command, in two runs (the second writing the
  database straight after the route).
- The same read from DEF (run ``eco-route-6``) showed that the detailed
  router destroys the wires of every net at its end, special ones too:
  26,738 held nets had wires before it and none after.
- With each held net's wire detached from its net before the route, the
  run from the ``.odb`` stopped with the same message at the router's
  ``Init gr pin query``.

The route stage therefore works on the design as DEF (run ``eco-route-6``).
The cause of the corrupted heap on the ``.odb`` was not looked into further.
