Specification
=============

Data path
---------

The data path of one band is defined here bit for bit, with the ADC
samples of one channel numbered by the edge at which the channel's ADC
input register captures them. Sample ``n`` is captured at channel edge
``n``, counted from the edge ``r`` at which the channels leave reset
(see the interface manual, sequencer events). All arithmetic is two's complement. ``round_k(v)`` is
``floor((v + 2^(k-1)) / 2^k)``, ``sat_w(v)`` limits ``v`` to the signed
``w``-bit range, and ``sat14`` limits to -8191 and +8191.

NCO
~~~

``acc[t]``, ``F[t]`` and ``O[t]`` are the phase accumulator, the active
frequency and the active phase offset after edge ``t``.
``acc[t] = acc[t-1] + F[t-1]`` modulo 2^32, or the loaded value at an edge
that loads it. Sample ``n`` is mixed with the phase
``p[n] = acc[n+2] + O[n+2]`` modulo 2^32, whose table index is
``i = p[31:22]``. A command captured at edge ``c`` loads ``F`` at edge
``c+4`` and ``O`` and the accumulator at ``c+5``, so sample ``c+3`` is the
first that it affects.

The quarter-wave table has 256 entries,
``T[j] = round(32767 · sin((j + 0.5) · π / 512))``. With quadrant
``q = i[9:8]`` and ``j = i[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sine ``S``
     - cosine ``C``
   * - 0
     - ``T[j]``
     - ``T[255-j]``
   * - 1
     - ``T[255-j]``
     - ``-T[j]``
   * - 2
     - ``-T[j]``
     - ``-T[255-j]``
   * - 3
     - ``-T[255-j]``
     - ``T[j]``

Mixer
~~~~~

``I[n] = sat14(round_15(x[n] · C[n]))`` and
``Q[n] = sat14(round_15(-x[n] · S[n]))``, where ``x[n]`` is the 14-bit
ADC sample. The saturation matters only for ``x = -8192`` against a table
value near full scale, which rounds to +8192.

After reset the accumulator, frequency and offset are 0. Samples before
sample 0 do not exist: the pipeline holds zeros and the CIC counts from
sample 0.

CIC
~~~

Four integrators and four combs, 38 bits wide, wrapping. Each integrator
adds the register of the stage before it:
``A1[n] = A1[n-1] + I[n]`` and ``Ak[n] = Ak[n-1] + A(k-1)[n-1]`` for
k = 2 to 4, with every ``A`` zero before sample 0. The decimation count
``d`` runs from 0 to ``R - 1`` over samples from sample 0 and restarts at
0 with the first sample that an apply affects. At each sample ``n`` with
``d = R - 1`` the combs take ``A4[n]`` as their input ``u[m]``:
``D0[m] = u[m]`` and ``Dk[m] = D(k-1)[m] - D(k-1)[m-1]`` for k = 1 to 4,
with zeros before the first input. The CIC output is
``y0[m] = D4[m] >> 6`` (bits 37 to 6, arithmetic), 32 bits. Sample ``n`` is
the time-defining sample of ``y0[m]``. The same holds for Q.

FIR stages
~~~~~~~~~~

Stage 1 takes ``x1[m] = y0[m]`` and gives an output after every second
input, after inputs 1, 3, 5 and so on:
``y1[j] = sat32(round_15(Σ h1[k] · x1[2j+1-k]))`` over k = 0 to 23.
Stage 2 takes ``x2[j] = y1[j]`` and gives
``y2[l] = sat24(round_(23-s)(Σ h2[k] · x2[2l+1-k]))`` over k = 0 to 47,
where ``s`` is the output shift (0 to 15). An input with a negative index,
and a delay line entry not written since reset, reads as zero. ``h1`` and
``h2`` are the band's coefficients of the set that the job latched at its
grant. The output shift is latched the same way.

An output's time-defining sample is that of the stage-1 input that
completed the stage-1 job that completed its stage-2 job. For ``y2[l]``
that is the time-defining sample of ``y0[4l + 3]``.
