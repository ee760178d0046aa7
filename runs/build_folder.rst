One run per build folder
========================

The whole sign-off run on the layout of ``bbb8141`` read a second synthesis of the same RTL, because a
``make equivalence`` with another thread count, started in the same build folder one minute into the run,
rewrote every stage (``signoff_bbb8141``). Two things in the Makefile now prevent that.

- The thread count is pinned (``override THREADS := 8``). A command line or environment that names another
  count is overruled, so the stamps of every stage are unchanged and nothing is rebuilt.
- A make run holds ``build/run.lock`` for its whole length (the lock names the make process and its goals).
  A second make in the same folder stops at once and names the holder. A lock left by a run that died is
  taken over. ``make signoff`` also refuses while a ``signoff run`` works in the same checkout.

Seen on the layout of ``1de4321``:

::

    $ make finish THREADS=4                     # after a finished run at 8 threads
    (nothing rebuilt, exit 0)

    $ make check-scan &  make equivalence        # three seconds apart
    Makefile:30: *** the build folder is held by make run 4395 (check-scan); start again when it has ended.  Stop.

    $ make check-xprop &  make signoff
    Makefile:30: *** the build folder is held by make run 4079 (check-xprop); start again when it has ended.  Stop.

The first version of the sign-off run test matched the pattern in its own shell's command line and refused
with no sign-off run present. The pattern is now written so that it cannot match itself. A ``signoff run``
that is started by hand, outside make, in another checkout's build folder is not seen by either test.
